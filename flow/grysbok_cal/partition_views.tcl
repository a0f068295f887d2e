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
# a floorplan database has no placement yet, so its arcs carry no wire load
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced == 0} {
  estimate_parasitics -placement
} else {
  puts "partition_views: $unplaced cells unplaced, arcs without wire load"
}

file mkdir $result_dir/views
write_timing_model -library_name cal_partition_$corner -cell_name cal_partition $result_dir/views/cal_partition_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/views/cal_partition.lef
}
