source flow/common.tcl

# one corner a session
# With both corners loaded, a generated clock's latency mixes them, so each
# corner is timed alone on its own extraction.
set kit_corner $::env(MEASURE_CORNER)
set measure_dir $::env(MEASURE_DIR)
set corners [lmap corner $corners {expr {[set ::corner_$corner] eq $kit_corner ? $corner : [continue]}}]
if {[llength $corners] != 1} {
  error "no flow corner for $kit_corner"
}

set_thread_count $::env(MEASURE_THREADS)
read_libraries 6_final
read_db $build_dir/6_final.odb
read_spef $measure_dir/6_final.$kit_corner.spef
set clock_tree_built 1
set design_sdc [dict get $mode_sdc func]
read_constraints
