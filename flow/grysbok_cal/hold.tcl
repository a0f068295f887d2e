source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports

# With both corners in one session the shift gates' generated clocks take the slow corner's latency up to
# the gate at the fast corner too, and hold repair then mends misses that the fast corner alone doesn't
# have: partition to top paths took 4,180 buffers and lost 4 ns of setup that way. Hold is repaired in a
# session of its own with only the fast corner, as sign-off times it.
# The flow's constraints time the ring and TAP flops on their own clocks, with hold left out across the
# crossings, so hold in shift and capture, where those flops run on the top group's clock, is repaired
# after it in sessions of their own with those modes' constraints.
# Sign-off also times hold at the slow and typical corners, where the top tree's spread is widest: on the
# routed top of runs/top_closure_2, 212 endpoints from the partitions' outputs missed hold at slow (worst
# -0.916 ns) and 148 at typical, against 42 at fast. Each mode is repaired at the fast corner and then at
# the slow one, each corner in a session of its own.
set hold_mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "flow"}]
set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set stages {
  {flow fast} {5_1_test 5_2_hold_fast} {flow slow} {5_2_hold_fast 5_2_hold}
  {shift fast} {5_2_hold 5_2_shift_fast} {shift slow} {5_2_shift_fast 5_2_shift}
  {capture fast} {5_2_shift 5_2_capture_fast} {capture slow} {5_2_capture_fast 5_cts}
}
lassign [dict get $stages [list $hold_mode $hold_corner]] input output

foreach corner [dict keys $corner_libs] {
  if {$corner ne $hold_corner} {
    dict unset corner_libs $corner
  }
}
read_kit_libraries
read_db $result_dir/$input.odb
set clock_tree_built 1
source $platform_dir/setRC.tcl
scale_signal_rc $estimate_rc_scale
read_sdc constraints/grysbok_cal/$hold_mode.sdc
set_dont_use $repair_dont_use
estimate_parasitics -placement
set hold_before [sta::worst_slack -min]
repair_timing -hold -hold_margin 0.05
join_regions
detailed_placement -max_displacement {1000 200}
optimize_mirroring
global_connect
check_placement -verbose
write_db $result_dir/$output.odb

estimate_parasitics -placement
set report_file $report_dir/5_hold_${hold_mode}_$hold_corner.rpt
set timing [open $report_file w]
puts $timing [format "%s: %s min wns %.3f before repair, %.3f  tns %.3f after" $hold_mode $hold_corner $hold_before \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $timing [format "%s: %s max wns %.3f  tns %.3f" $hold_mode $hold_corner [sta::worst_slack -max] \
  [sta::total_negative_slack -max]]
close $timing
puts [exec cat $report_file]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
