source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/7_groute.odb constraints/cal_partition/flow.sdc 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Filler goes in before routing, so the router sees the final Metal1. Decap cells are left out because
# they break the kit's Metal1 spacing rule next to some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# detailed routing
set_thread_count [ord::thread_count]
detailed_route -output_drc $report_dir/8_route_drc.rpt \
  -save_guide_updates -verbose 1

# Antennas that the diodes of global routing missed are repaired and rerouted.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/8_antenna.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  join_unit_regions
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  detailed_route -output_drc $report_dir/8_route_drc.rpt \
    -save_guide_updates -verbose 1
  incr antenna_rounds
}
write_db $result_dir/8_route.odb

# the router's own count, from its last report
set violations 0
set report [open $report_dir/8_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
set antennas [check_antennas -report_file $report_dir/8_antenna.rpt]
puts "droute: $violations routing violations and $antennas antenna nets after $antenna_rounds antenna rounds"
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
if {$violations > 0} {
  error "droute: $violations routing violations remain"
}
