# Top ECO, hold sessions: hold on the extraction at the fast corner, where sign-off finds most of it, one
# mode a session (func, shift, capture), each with only the fast corner loaded, since with both corners the
# shift gates' generated clocks take the slow latency (hold.tcl). On the first build on the signed-off
# partition (runs/top_closure_4), 145 endpoints missed by up to 0.036 ns at fast, from the vector input
# ports into the dealer's registers whose clock comes after the top group's mean (the same endpoints missed
# by up to 0.025 ns at typical and 0.019 ns at slow). The margin covers those corners and the new buffers'
# wires, which this session estimates.
source flow/grysbok_cal/top.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set eco_mode $::env(ECO_MODE)
set stages {func {7_eco_setup 7_eco_hold_func} shift {7_eco_hold_func 7_eco_hold_shift}
  capture {7_eco_hold_shift 7_eco_hold}}
lassign [dict get $stages $eco_mode] input output

foreach corner [dict keys $corner_libs] {
  if {$corner ne "fast"} {
    dict unset corner_libs $corner
  }
}
read_kit_libraries
read_db $result_dir/$input.odb
set clock_tree_built 1
source $platform_dir/setRC.tcl
scale_signal_rc $estimate_rc_scale
read_sdc constraints/grysbok_cal/$eco_mode.sdc
set_dont_use $repair_dont_use
estimate_parasitics -placement
read_spef -corner fast $result_dir/7_eco_before_fast.spef
set hold_before [sta::worst_slack -min]
set hold_tns_before [sta::total_negative_slack -min]
repair_timing -hold -hold_margin 0.05
set report_file $report_dir/7_eco_hold_$eco_mode.rpt
set report [open $report_file w]
puts $report [format "%s: fast min wns %.3f  tns %.3f before repair, wns %.3f  tns %.3f after" $eco_mode \
  $hold_before $hold_tns_before [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report [format "%s: fast max wns %.3f  tns %.3f" $eco_mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat $report_file]
write_db $result_dir/$output.odb
