source flow/scripts/kit.tcl
set report [open $::env(IR_REPORT) w]

# Power and the grid are solved in separate sessions. With Liberty loaded, the solver adds its own estimate
# of each instance's power to the power that it is given.
if {$::env(IR_STEP) eq "power"} {
  # typical corner, as for sign-off power
  define_corners typ
  read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro $sram_macros {
    read_liberty -corner typ $sram_dir/lib/${macro}_typ_1p20V_25C.lib
  }
  read_db $::env(IR_ODB)
  source $platform_dir/setRC.tcl
  if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # drive and load at the ports, as in the mode SDCs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.015 [all_outputs]

  # The simulation's own activity is read on every pin that it annotates. The clock is defined only because
  # the reader needs one, and it sets the rate of what the simulation left unannotated.
  create_clock -name shift -period $::env(IR_CLOCK_PERIOD) [get_ports $::env(IR_CLOCK_PORT)]
  if {$::env(IR_ACTIVITY) eq ""} {
    set_power_activity -input -activity 0.5
  } elseif {[string match *.saif $::env(IR_ACTIVITY)]} {
    read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
  } else {
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
  }
  puts "ANNOTATION BEGIN"
  report_activity_annotation
  puts "ANNOTATION END"

  set instances [open $::env(IR_POWER_FILE) w]
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $instances "[[sta::sta_to_db_inst $inst] getName]\t$watts"
    set total [expr {$total + $watts}]
  }
  close $instances
  puts $report "POWER $total"
  close $report
  exit
}

read_db $::env(IR_ODB)

# The database keeps the resistances that set_layer_rc wrote for the wire estimates (Metal1 ten times the
# kit's, the vias a tenth), so the grid is solved with the technology LEF's own values.
set lef [open [lindex $kit_lefs 0]]
set lef_resistance [dict create]
set layer_name ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set lef_resistance $layer_name $ohms
  }
}
close $lef
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $lef_resistance $name]} {
    error "shift_ir: no resistance for $name in [lindex $kit_lefs 0]"
  }
  [[ord::get_db_tech] findLayer $name] setResistance [dict get $lef_resistance $name]
  puts $report "RESISTANCE $name [dict get $lef_resistance $name]"
}

set instances [open $::env(IR_POWER_FILE)]
set block [ord::get_db_block]
set count 0
set unsupplied 0
set unsupplied_watts 0.0
while {[gets $instances line] >= 0} {
  lassign [split $line \t] name watts
  if {$watts <= 0} {
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count

  # a cell whose supply pins are on no net draws no current from the grid
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
      set unsupplied_watts [expr {$unsupplied_watts + $watts}]
      break
    }
  }
}
close $instances
puts $report "INSTANCES $count"
puts $report "UNSUPPLIED $unsupplied $unsupplied_watts"

# each partition copy draws its own shift power
if {[info exists ::env(IR_BLOCK_POWER)]} {
  foreach {name watts} $::env(IR_BLOCK_POWER) {
    set_pdnsim_inst_power -inst $name -power $watts
    puts $report "BLOCK $name $watts"
  }
}

# The solver would feed a net over its block pins, so these become plain wires, and the tap points go to its
# source file instead. A pin box that holds no node of the grid is dropped without a warning, as two of the
# top's north VDD taps were, while a point in the source file is joined to the nearest node.
proc feed_at {net_name points volts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # the source file holds points on the net's top layer only
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set path $::env(IR_OUT)/$net_name.sources
  set file [open $path w]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] != $top_level} {
      error "shift_ir: the tap $point is not on the top layer of $net_name"
    }
    set under {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
            && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
          set under $box
        }
      }
    }
    if {$under eq ""} {
      error "shift_ir: the tap $point lies on no $layer_name wire of $net_name"
    }
    set width [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin]) / double($dbu)}]
    puts $file "$x, $y, $width, $volts"
    puts $::report "TAP $net_name $x $y $width"
  }
  close $file
  return $path
}

set volts [dict create VDD 1.2 VSS 0.0]
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [dict get $volts $net_name]
}
foreach net_name {VDD VSS} {
  if {[info exists ::env(IR_SOURCES_$net_name)]} {
    set sources [feed_at $net_name $::env(IR_SOURCES_$net_name) [dict get $volts $net_name]]
    analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv -vsrc $sources
  } else {
    analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
  }
  puts $report "SOLVED $net_name"
}
close $report
