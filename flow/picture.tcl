source flow/common.tcl

read_physical
read_def $::env(PICTURE_DEF)

# cells and macros within the outline, without the supply grid
save_image -resolution 0.2 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/* false} \
  [file normalize $::env(PICTURE_PNG)]
