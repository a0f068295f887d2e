# Top ECO, second round, hold sessions: hold on the extraction of the first round's route at the fast corner,
# one mode a session (func, shift, capture) with only the fast corner loaded, as in the first round
# (eco_hold.tcl). After that route, sign-off found one endpoint at -0.064 ns at fast in shift
# (scan_in[1] into u_ring_node/main_data[18]/SCD; run top_closure_4) and 56 more under 0.05 ns. The margin is
# 0.03 ns here, so that the round touches few nets and the route can keep the others.
source flow/grysbok_cal/top.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set eco_mode $::env(ECO_MODE)
set stages {func {7_eco2_setup 7_eco2_hold_func} shift {7_eco2_hold_func 7_eco2_hold_shift}
  capture {7_eco2_hold_shift 7_eco2_hold}}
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
read_spef -corner fast $result_dir/7_eco2_before_fast.spef
set hold_before [sta::worst_slack -min]
set hold_tns_before [sta::total_negative_slack -min]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 0.03
set report_file $report_dir/7_eco2_hold_$eco_mode.rpt
set report [open $report_file w]
puts $report [format "%s: fast min wns %.3f  tns %.3f before repair, wns %.3f  tns %.3f after, %d cells added" \
  $eco_mode $hold_before $hold_tns_before [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
puts $report [format "%s: fast max wns %.3f  tns %.3f" $eco_mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat $report_file]
write_db $result_dir/$output.odb
