source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/3_pdn.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $repair_dont_use

# Global placement, wirelength-driven: its timing-driven repair stops with RSZ-2008 on this design.
# The top's cells fill a fifth of the free rows, so density is set for the regions' boxes.
global_placement -density 0.55 -pad_left 1 -pad_right 1

# Scan chains. Chain k runs from scan_in[k] through a segment of the top's flops and the link gate
# g_scan_link[k].u_link into chain k % 4 of partition k / 4, whose group pulses before the top's in every shift round.
source flow/scripts/scan_chains.tcl
set block [ord::get_db_block]
set chain_count 16
set segments [scan_segments [scan_flops] $chain_count 40.0 {*/stage1*}]
set link_gates [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_scan_link\[(\d+)\][./]u_link[./]u_gate$} [string map {\\ {}} [$inst getName]] -> k]} {
    dict set link_gates $k [$inst getName]
  }
}
set heads {}
set links {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $link_gates $k]} {
    error "place: no scan link gate for chain $k"
  }
  lappend heads [[$block findBTerm "scan_in\[$k\]"] getNet]
  lappend links [list pin [dict get $link_gates $k] A]
  lappend tails [list pin "u_part[expr {$k / 4}]" "scan_in\[[expr {$k % 4}]\]"]
}
scan_stitch $segments $heads $links [[$block findBTerm scan_en] getNet]
scan_write_chains $result_dir/scan_chains.tsv $segments $tails
puts "place: [join [lmap segment $segments {llength $segment}] {, }] top flops in the scan chains"
write_db $result_dir/4_1_global.odb

# electrical and setup repair
estimate_parasitics -placement
buffer_ports
# Repair keeps a fifth of each slew and capacitance limit in hand: after extraction the weight merge's
# registers drove up to 392 fF against Liberty's 300 and 48 pins were over at the slow corner, nets that
# the scaled placement estimate had put under the limit (runs/top_closure_2).
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
global_connect
write_db $result_dir/4_2_repair.odb

move_off_partitions

# The legaliser keeps cells of no group out of every region, so repair buffers and ties that landed in a
# region join its group.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
puts "place: $joined repair cells joined the region they lie in"

# legalisation; repair buffers on the long trunk and spine nets may lie far from a free site
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose
write_db $result_dir/4_place.odb

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
