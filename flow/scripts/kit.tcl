set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set kit_lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  lappend kit_lefs $sram_dir/lef/$macro.lef
}

# the SRAMs' fast view is characterised at -55 C, the cells' at -40 C
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach macro $sram_macros {
  dict lappend corner_libs slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_kit_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# After the tree, the SDC finds the port budgets' reference registers itself (clock_tree_built).
proc open_stage {odb sdc {clock_tree_built 0}} {
  read_kit_libraries
  read_db $odb
  set ::clock_tree_built $clock_tree_built
  source $::platform_dir/setRC.tcl
  if {[info exists ::estimate_rc_scale]} {
    scale_signal_rc $::estimate_rc_scale
  }
  read_sdc $sdc
}

# signal wire estimates scaled from the kit's; clock wires keep the kit's values
proc scale_signal_rc {scale} {
  set file [open $::platform_dir/setRC.tcl]
  set scaled 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
      incr scaled
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
      set_wire_rc -signal -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
      incr scaled
    }
  }
  close $file
  if {$scaled != 6} {
    error "scale_signal_rc: $scaled of the kit's six signal wire values found"
  }
}
