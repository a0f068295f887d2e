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
set hold_mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "flow"}]
set stages {flow {5_1_test 5_2_hold} shift {5_2_hold 5_2_shift} capture {5_2_shift 5_cts}}
lassign [dict get $stages $hold_mode] input output

dict unset corner_libs slow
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
set timing [open $report_dir/5_hold_$hold_mode.rpt w]
puts $timing [format "%s: fast min wns %.3f before repair, %.3f  tns %.3f after" $hold_mode $hold_before \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $timing [format "%s: fast max wns %.3f  tns %.3f" $hold_mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $timing
puts [exec cat $report_dir/5_hold_$hold_mode.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/5_hold_$hold_mode.rpt
