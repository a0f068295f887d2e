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

# The solver feeds a net over its block pins, so the given tap points become its only pins.
proc feed_at {net_name points} {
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
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net ${net_name}_tap]
    $term setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $term]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} {
        break
      }
    }
    if {$under eq ""} {
      error "shift_ir: the tap $point lies on no $layer_name wire of $net_name"
    }
    # a square of the strap's width, kept on the strap
    set width [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set x0 [expr {max([$under xMin], min($x - $width / 2, [$under xMax] - $width))}]
    set y0 [expr {max([$under yMin], min($y - $width / 2, [$under yMax] - $width))}]
    odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $width}]
  }
  $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 1.2 : 0.0}]
}
foreach net_name {VDD VSS} {
  if {[info exists ::env(IR_SOURCES_$net_name)]} {
    feed_at $net_name $::env(IR_SOURCES_$net_name)
  }
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
  puts $report "SOLVED $net_name"
}
close $report
