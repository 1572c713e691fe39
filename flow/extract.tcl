source flow/common.tcl

set_thread_count $::env(MEASURE_THREADS)
set measure_dir $::env(MEASURE_DIR)
file mkdir $measure_dir
read_db $build_dir/6_final.odb

# The kit has one set of rules, so the slow and the fast corner get the
# same wires. Each corner still gets a file of its own, which the
# measurements read by name.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
foreach kit_corner [lmap corner $corners {set ::corner_$corner}] {
  write_spef $measure_dir/6_final.$kit_corner.spef
  puts "extract: $measure_dir/6_final.$kit_corner.spef from [file tail $rules]"
}
