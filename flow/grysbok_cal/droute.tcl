source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/6_groute.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Filler goes in before routing, so the router sees the final Metal1. Decap cells are left out because
# they break the kit's Metal1 spacing rule next to some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# detailed routing
set_thread_count [ord::thread_count]
set drc_report $report_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
write_db $result_dir/7_route_first.odb

# Antennas that the diodes of global routing missed are repaired and rerouted.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/7_antenna.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  join_regions
  detailed_placement -max_displacement {1000 200}
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  incr antenna_rounds
}
write_db $result_dir/7_route.odb

# the router's own count, from its last report
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
set antennas [check_antennas -report_file $report_dir/7_antenna.rpt]
puts "droute: $violations routing violations and $antennas antenna nets after $antenna_rounds antenna rounds"
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
if {$violations > 0} {
  error "droute: $violations routing violations remain"
}
