source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/8_route.odb constraints/cal_partition/flow.sdc 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $repair_dont_use

# Global-route estimates left long routed nets under-driven: slew, capacitance and setup misses that only
# the extracted layout shows. They are repaired here on extracted parasitics.
read_corners $result_dir/9_eco_before
timing_summary $report_dir/9_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/9_eco_before.rpt

remove_fillers
set before [net_signatures]
global_route -start_incremental

# The resizer cannot rebuffer a net from its extracted parasitics (RSZ-0075), so electrical repair works
# on Steiner estimates with wide margins, and timing repair on the extraction again.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
read_corners $result_dir/9_eco_before
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
join_unit_regions
detailed_placement
check_placement -verbose
destroy_changed_wires $before
global_route -end_incremental
global_connect

# routing of the touched nets, then filler and antennas as in the first route
detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/9_eco_antenna.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  join_unit_regions
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
  incr antenna_rounds
}
write_db $result_dir/9_eco.odb

set violations [count_route_violations $report_dir/9_eco_drc.rpt]
puts "eco: $violations routing violations after $antenna_rounds antenna rounds"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
