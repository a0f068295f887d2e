source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
set result_dir $::env(RESULT_DIR)
open_stage $result_dir/4_pdn.odb constraints/cal_partition/flow.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $repair_dont_use

# global placement
global_placement -timing_driven -density 0.62

# scan chains
source flow/scripts/scan_chains.tcl
set block [ord::get_db_block]
set chain_count 4
set segments [scan_segments [scan_flops] $chain_count 40.0 {*stage1*}]
set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend heads [[$block findBTerm "scan_in\[$k\]"] getNet]
  lappend tails [list port "scan_out\[$k\]"]
}
scan_stitch $segments $heads $tails [[$block findBTerm scan_en] getNet]
scan_write_chains $result_dir/scan_chains.tsv $segments $tails
puts "place: [join [lmap segment $segments {llength $segment}] {, }] flops in the scan chains"
write_db $result_dir/5_1_global.odb

# electrical and setup repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_timing -setup -setup_margin 0.05 -skip_last_gasp

# The first pass can string dozens of buffers along one path and then give up on it. Where it fails, the
# members of such chains (a repair buffer whose only load is another) are removed and the paths are
# repaired again without new buffers. remove_buffers without an argument would strip every buffer, so
# it only runs on a list that is not empty.
if {[sta::worst_slack_cmd max] < 0.0} {
  set chains {}
  foreach cell [get_cells -hierarchical -quiet *rebuffer*] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter {direction == output}]] \
      -filter {direction == input}]
    if {[llength $loads] == 1 && [string match *rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      lappend chains $cell
    }
  }
  puts "place: removing [llength $chains] chained repair buffers"
  if {[llength $chains] > 0} {
    remove_buffers $chains
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering
  }
}

write_db $result_dir/5_2_repair.odb

# legalisation
join_unit_regions
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $result_dir/5_3_place.odb
