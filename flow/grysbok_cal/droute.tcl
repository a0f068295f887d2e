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

# the router's own count, from its last report
proc route_violations {report_file} {
  set violations 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# detailed routing
set_thread_count [ord::thread_count]
set drc_report $report_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set violations [route_violations $drc_report]
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_route_unclean.odb
  error "droute: $violations routing violations remain"
}

# Antennas are repaired in a stage of its own (antenna.tcl) as an ECO on this database. Repair inside this
# session reran the whole route (an hour on six threads) and once stopped with DRT-0206, broken connectivity
# on 233 nets, which left no routed database at all.
write_db $result_dir/7_route.odb
set antennas [check_antennas -report_file $report_dir/7_antenna.rpt]
puts "droute: clean route with $antennas antenna nets"
