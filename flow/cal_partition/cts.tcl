source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
source flow/scripts/clock_tree.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/5_3_place.odb constraints/cal_partition/flow.sdc
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $repair_dont_use

# The tree builder would give the SRAMs a macro tree of their own, clocked ahead of the registers, so
# their clock pins are taken off until the register tree stands.
set sram_clocks [detach_macro_clocks]

# clock tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets
attach_macro_clocks $sram_clocks
split_clock_loads 8
join_unit_regions
detailed_placement
check_clock_fanout 8

# timing repair on the built tree, with the port budgets taken from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/cal_partition/flow.sdc
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.06 -allow_setup_violations
join_unit_regions
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $result_dir/6_cts.odb

# report
estimate_parasitics -placement
set timing [open $report_dir/6_cts_timing.rpt w]
foreach {scene side} {slow max fast min slow min} {
  puts $timing [format "%-5s %-4s wns %.3f  tns %.3f" $scene $side \
    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
close $timing
puts [exec cat $report_dir/6_cts_timing.rpt]
report_clock_skew >> $report_dir/6_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/6_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/6_cts_timing.rpt
