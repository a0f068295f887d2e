source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
set corner $::env(VIEW_CORNER)
set partition_odb $::env(PARTITION_ODB)

# the kit's list has no typical corner, which sign-off reads for power
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $sram_macros {
  dict lappend corner_libs typ $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}

# One corner a session: with two corners loaded the fast view takes the slow clock-to-output.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $partition_odb
source $platform_dir/setRC.tcl

# The view carries no driving cell, so arcs do not count a driver into the clock port.
create_clock -name clk -period 8.68 [get_ports clk]
set_propagated_clock [get_clocks clk]

# A routed database gets its extracted parasitics. The extraction rules hold one nominal corner, and
# sign-off times the slow corner with maximum and the fast corner with minimum RC, about 11% either side
# of it, so resistance and capacitance are scaled by that much.
set routed [expr {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"}]
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$routed} {
  set rc_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
  file mkdir $result_dir/views
  set spef $result_dir/views/cal_partition_$corner.spef
  write_spef $spef
  read_spef $spef
  puts "partition_views: extracted parasitics, scaled by $rc_scale"
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
} else {
  # a floorplan database has no placement yet, so its arcs carry no wire load
  puts "partition_views: $unplaced cells unplaced, arcs without wire load"
}

file mkdir $result_dir/views
write_timing_model -library_name cal_partition_$corner -cell_name cal_partition $result_dir/views/cal_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/views/cal_partition.lef
}
