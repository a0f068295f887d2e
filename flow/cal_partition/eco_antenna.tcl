# Metal-only antenna ECO on the signed-off partition (make part-antenna-eco)
#
# The kit's antenna deck, with a diode or driver counted only at the layers through which it already joins
# the gate, flags six nets of the routed partition. On each, the driver joins the gate's wire only at
# Metal4 or Metal5, so the gate collects the charge of a long Metal3 or Metal4 run during that etch. Five
# end on SRAM address pins, whose gates sit behind about 50 um of the macro's own Metal2.
#
# Each of the six is routed again on guides of its own: a Metal4 column beside the driver, Metal5 rows to
# the sinks, and a via stack at every pin. A sink's lower layers then hold only its stack, and the driver
# joins at Metal5 at the latest. Every other wire, and every cell, stays as it is.
source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
read_db $::env(START_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set net_names {
  u_solver/u_term_engine/net9003
  g_acc\\[3\\].u_sram/net9578
  g_acc\\[3\\].u_sram/net9579
  net11922
  g_acc\\[1\\].u_sram/net9584
  g_acc\\[1\\].u_sram/net9585
}

# gcell of a point, as a box
set gcell 7200
proc gcell_box {x y} {
  set x0 [expr {($x / $::gcell) * $::gcell}]
  set y0 [expr {($y / $::gcell) * $::gcell}]
  return [list $x0 $y0 [expr {$x0 + $::gcell}] [expr {$y0 + $::gcell}]]
}

proc add_guide {net layer x0 y0 x1 y1} {
  set layer [$::tech findLayer $layer]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

# a via stack from the pin's layer to Metal5
proc add_stack {net box bottom} {
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach layer [lrange $layers [lsearch $layers $bottom] end] {
    add_guide $net $layer {*}$box
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_antenna: no net $name"
  }
  set drivers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} {
    error "eco_antenna: $name is not one driver to cells"
  }

  $net clearGuides
  lassign [gcell_box {*}[pin_center [lindex $drivers 0]]] column_x0 driver_y0 column_x1 driver_y1
  add_stack $net [list $column_x0 $driver_y0 $column_x1 $driver_y1] Metal1
  set column_y0 $driver_y0
  set column_y1 $driver_y1
  foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      # An SRAM's pins lie on its edge: the stack stands in the gcell outside it, joined by Metal2.
      set macro [$inst getBBox]
      set outside [expr {abs($y - [$macro yMin]) < abs($y - [$macro yMax]) ? [$macro yMin] - 1 : [$macro yMax] + 1}]
      set pin_box [gcell_box $x $y]
      set landing [gcell_box $x $outside]
      add_guide $net Metal2 {*}$pin_box
      add_stack $net $landing Metal2
    } else {
      set landing [gcell_box $x $y]
      add_stack $net $landing Metal1
    }
    lassign $landing x0 y0 x1 y1
    add_guide $net Metal5 [expr {min($x0, $column_x0)}] $y0 [expr {max($x1, $column_x1)}] $y1
    set column_y0 [expr {min($column_y0, $y0)}]
    set column_y1 [expr {max($column_y1, $y1)}]
  }
  add_guide $net Metal4 $column_x0 $column_y0 $column_x1 $column_y1
  odb::dbWire_destroy [$net getWire]
}
puts "eco_antenna: [llength $net_names] nets given new guides"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count [ord::thread_count]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

source flow/scripts/eco.tcl
set violations [count_route_violations $report_dir/route_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco_antenna: $violations routing violations, $antennas antenna nets"
if {![design_is_routed] || $violations > 0 || $antennas > 0} {
  error "eco_antenna: the route is not clean"
}

write_db $result_dir/8_reroute.odb

# The router also mends wires of other nets that it reads as too close, clock nets of the tree's
# non-default rule among them, though the kit's rules pass them. Only the six nets' new wires are taken,
# into a fresh copy of the start, so that no other wire changes.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_ODB)
set start_block [[$start getChip] getBlock]
foreach name $net_names {
  set net [$start_block findNet $name]
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [[$block findNet $name] getWire]
}

# hand-off database, layout and netlist
odb::write_db $start $result_dir/6_final.odb
odb::write_def $start_block $result_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $result_dir/6_final.v
