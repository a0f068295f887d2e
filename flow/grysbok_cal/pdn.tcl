source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and trunks: Metal1 rails under TopMetal1 straps. The TopMetal2 straps run east-west across the whole
# die, over the partitions too, and are the layer that the chip grid lands on.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
# pdngen counts offsets from the core, which starts a row above the die
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 120.0 -offset [expr {20.0 - $core_y0}] \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# each partition's TopMetal1 straps are its supply pins, joined to every TopMetal2 strap that crosses them
define_pdn_grid -name partitions -macro -cells cal_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# supply shapes on one layer, as {x0 y0 x1 y1} in um: the top's own wires and the partitions' pins
proc supply_shapes {net_name layer_name} {
  set block [ord::get_db_block]
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach inst [partition_insts] {
    set bbox [$inst getBBox]
    set master [$inst getMaster]
    set mirror_x [expr {[$inst getOrient] in {MY R180}}]
    set mirror_y [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
          }
          set x0 [$box xMin]
          set x1 [$box xMax]
          set y0 [$box yMin]
          set y1 [$box yMax]
          if {$mirror_x} {
            lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
          }
          if {$mirror_y} {
            lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
          }
          lappend shapes [list [um [expr {[$bbox xMin] + $x0}]] [um [expr {[$bbox yMin] + $y0}]] \
            [um [expr {[$bbox xMin] + $x1}]] [um [expr {[$bbox yMin] + $y1}]]]
        }
      }
    }
  }
  return $shapes
}

# The TopMetal2 mesh also runs north-south, drawn here because pdngen lays a layer in its own direction only.
# A vertical strap stops short of each strap of the other net that crosses it and continues over the
# TopMetal1 strap of its own net below, to which it is joined by TopVia2 between the crossings.
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set strap_clearance 3.0
set via [$tech findVia TopVia2EWNS]
set via_pitch 1.96
set via_reach [expr {0.45 + 0.5}]

# Columns lie over every fourth strap pair of a partition, and every second pair of the top's own straps in the
# trunks. The columns of the northern and southern partitions coincide.
set columns {}
set north_partitions [list [$block findInst u_part0] [$block findInst u_part1]]
set vdd_tm1 [lsort -real -index 0 [supply_shapes VDD TopMetal1]]
set seen {}
foreach shape $vdd_tm1 {
  lassign $shape x0 y0 x1 y1
  if {[dict exists $seen $x0]} {
    continue
  }
  dict set seen $x0 1
}
set xs [lsort -real [dict keys $seen]]
set trunk_x0 [um [[[$block findInst u_part0] getBBox] xMax]]
set trunk_x1 [um [[[$block findInst u_part1] getBBox] xMin]]
set index 0
set trunk_index 0
foreach x $xs {
  if {$x > $trunk_x0 && $x < $trunk_x1} {
    if {[incr trunk_index] % 2 == 1} {
      lappend columns $x
    }
  } elseif {[incr index] % 4 == 2} {
    lappend columns $x
  }
}
puts "pdn: [llength $columns] vertical TopMetal2 columns a net"

# the VSS strap of each column lies beside its VDD strap, at the pitch of the pair
set vss_tm1 [supply_shapes VSS TopMetal1]
proc nearest_x {x shapes} {
  set best {}
  set distance 1e9
  foreach shape $shapes {
    set d [expr {abs([lindex $shape 0] - $x)}]
    if {$d < $distance} {
      set distance $d
      set best [lindex $shape 0]
    }
  }
  return $best
}

set horizontal [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach shape [supply_shapes $net_name TopMetal2] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      dict lappend horizontal $net_name $shape
    }
  }
}

set strap_width 5.0
set tap_columns [dict create VDD {} VSS {}]
set via_count 0
set segment_count 0
foreach column_x $columns {
  foreach net_name {VDD VSS} other {VSS VDD} {
    if {$net_name eq "VDD"} {
      set x0 $column_x
    } else {
      set x0 [nearest_x $column_x $vss_tm1]
    }
    set x1 [expr {$x0 + $strap_width}]

    # breaks at the other net's straps
    set breaks {}
    foreach shape [dict get $horizontal $other] {
      lassign $shape hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0} {
        lappend breaks [list [expr {$hy0 - $strap_clearance}] [expr {$hy1 + $strap_clearance}]]
      }
    }
    set breaks [lsort -real -index 0 $breaks]
    set segments {}
    set start 0.0
    foreach gap $breaks {
      if {[lindex $gap 0] > $start} {
        lappend segments [list $start [lindex $gap 0]]
      }
      set start [lindex $gap 1]
    }
    if {$start < $die_height} {
      lappend segments [list $start $die_height]
    }

    # vias stay clear of every horizontal strap, where pdngen has placed its own
    set keep_out {}
    foreach shape [concat [dict get $horizontal VDD] [dict get $horizontal VSS]] {
      lassign $shape hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0} {
        lappend keep_out [list [expr {$hy0 - 1.0}] [expr {$hy1 + 1.0}]]
      }
    }
    set below {}
    foreach shape [supply_shapes $net_name TopMetal1] {
      lassign $shape bx0 by0 bx1 by1
      if {$bx0 <= $x0 + 0.01 && $bx1 >= $x1 - 0.01} {
        lappend below $shape
      }
    }

    # a segment that meets no strap of its own net would float
    set own_crossings {}
    foreach shape [dict get $horizontal $net_name] {
      lassign $shape hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0} {
        lappend own_crossings [list $hy0 $hy1]
      }
    }
    set kept {}
    foreach segment $segments {
      lassign $segment y0 y1
      foreach crossing $own_crossings {
        if {[lindex $crossing 0] >= $y0 && [lindex $crossing 1] <= $y1} {
          lappend kept $segment
          break
        }
      }
    }

    # taps on the column where it crosses its net's strap nearest each edge
    set south_strap [lindex [lsort -real -index 0 $own_crossings] 0]
    set north_strap [lindex [lsort -real -index 0 $own_crossings] end]
    dict lappend tap_columns $net_name [list [expr {($x0 + $x1) / 2.0}] \
      [expr {([lindex $south_strap 0] + [lindex $south_strap 1]) / 2.0}] \
      [expr {([lindex $north_strap 0] + [lindex $north_strap 1]) / 2.0}]]

    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer [$tech findLayer TopMetal2]
    foreach segment $kept {
      lassign $segment y0 y1
      odb::dbSBox_create $swire $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
      incr segment_count
      foreach shape $below {
        lassign $shape bx0 by0 bx1 by1
        set low [expr {max($y0, $by0) + $via_reach}]
        set high [expr {min($y1, $by1) - $via_reach}]
        for {set y $low} {$y <= $high} {set y [expr {$y + $via_pitch}]} {
          set clear 1
          foreach gap $keep_out {
            if {$y > [lindex $gap 0] - $via_reach && $y < [lindex $gap 1] + $via_reach} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            continue
          }
          foreach vx [list [expr {$x0 + $via_reach}] [expr {$x1 - $via_reach}]] {
            odb::dbSBox_create $swire $via [dbu $vx] [dbu $y] STRIPE
            incr via_count
          }
        }
      }
    }
  }
}
puts "pdn: $segment_count vertical TopMetal2 segments, $via_count TopVia2 cuts to TopMetal1"

# Six taps a rail, three on each edge at a sixth, a half and five sixths of the width, on the column
# nearest each point.
set tap_file [open $result_dir/power_sources.txt w]
foreach net_name {VDD VSS} {
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {$fraction * $die_width}]
    set best {}
    foreach candidate [dict get $tap_columns $net_name] {
      if {$best eq "" || abs([lindex $candidate 0] - $target) < abs([lindex $best 0] - $target)} {
        set best $candidate
      }
    }
    lassign $best x south_y north_y
    foreach y [list $south_y $north_y] {
      puts $tap_file [format "%s TopMetal2 %.2f %.2f" $net_name $x $y]
    }
  }
}
close $tap_file

check_power_grid -net VDD
check_power_grid -net VSS

# supply shapes outside the die
set outside 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
          || [$box yMax] > [$die yMax]} {
        incr outside
      }
    }
  }
}
if {$outside > 0} {
  error "pdn: $outside supply shapes reach outside the die"
}

write_db $result_dir/3_pdn.odb
