source flow/scripts/kit.tcl
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# typical, beside the kit's slow and fast
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $sram_macros {
  dict lappend corner_libs typ $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}

# the top times its partitions by their own models
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
  dict lappend corner_libs $corner $::env(PARTITION_VIEW_DIR)/cal_partition_$corner.lib
}

# One corner a session: with several corners loaded the fast model takes the slow delays.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)
read_spef $view_dir/${level}_$corner.spef

# Clocks only, at their ports. Case analysis, derates, drivers and port delays stay out of the model, so that
# it keeps the scan arcs and the integrating level applies its own.
set periods [dict get {cal_partition {clk 8.68} grysbok_cal {clk_core 8.68 clk_ring 40.0 tck 50.0}} $level]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
