# Top ECO, last session: the sized cells and hold buffers legalised with the other cells kept where
# possible, then the whole top routed afresh. Keeping the other nets' wires and routing only the 1,672 nets
# that the ECO touched did not converge on run top_closure_4: the router reroutes every net from the guides
# saved by the first route, and after five iterations (51 min at twelve threads) it still had 11,758
# violations, 6,989 of them shorts on TopMetal1 (which then carried 91,917 um of wire against 50,813 um in the
# first route). The first route, from a fresh global route, ended clean after 19 iterations.
source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_eco_hold.odb 1
set block [ord::get_db_block]

remove_fillers
join_regions
detailed_placement -incremental
check_placement -verbose

# every signal wire removed
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# global routing as in groute.tcl: the same layers, adjustments and default-width tree roots
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.15 TopMetal1 0.1}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set overflow_file $report_dir/7_eco_groute_overflow_gcells.rpt
file delete -force $overflow_file
global_route -congestion_iterations 10 -congestion_report_file $overflow_file -allow_congestion -verbose
global_connect

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set_thread_count [ord::thread_count]
set drc_report $report_dir/7_eco_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set violations [count_route_violations $drc_report]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_eco_unclean.odb
  error "eco: $violations routing violations remain"
}
write_db $result_dir/7_eco.odb
set antennas [check_antennas -report_file $report_dir/7_eco_antenna.rpt]
puts "eco: clean route with $antennas antenna nets"
