source flow/common.tcl

# worst setup and hold slack and failing endpoints by capturing clock
open_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

foreach clock {clk_f clk_h clk_q clk_ring} {
  foreach check {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "slack $clock $check none"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "slack %s %s %.1f" $clock $check $slack]
  }
}
