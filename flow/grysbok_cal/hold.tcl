source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports

# With both corners in one session the shift gates' generated clocks take the slow corner's latency up to
# the gate at the fast corner too, and hold repair then mends misses that the fast corner alone doesn't
# have: partition to top paths took 4,180 buffers and lost 4 ns of setup that way. Hold is repaired in a
# session of its own with only the fast corner, as sign-off times it.
dict unset corner_libs slow
open_top_stage $result_dir/5_1_tree.odb 1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
set hold_before [sta::worst_slack -min]
repair_timing -hold -hold_margin 0.05
join_regions
detailed_placement -max_displacement {1000 200}
optimize_mirroring
global_connect
check_placement -verbose
write_db $result_dir/5_cts.odb

estimate_parasitics -placement
set timing [open $report_dir/5_cts_hold.rpt w]
puts $timing [format "fast min wns %.3f before repair, %.3f  tns %.3f after" $hold_before \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $timing [format "fast max wns %.3f  tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $timing
puts [exec cat $report_dir/5_cts_hold.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/5_cts_hold.rpt
