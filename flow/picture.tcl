source flow/common.tcl

read_physical
read_def $::env(PICTURE_DEF)

# Cells and macros within the outline, without the supply grid. A routed
# design is drawn with its signal and clock wires as well.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution 0.2 \
  -display_option [list Layers/* $wires] \
  -display_option [list Nets/* $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/* false} \
  [file normalize $::env(PICTURE_PNG)]
