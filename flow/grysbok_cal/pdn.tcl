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

# pdngen leaves a narrow VDD TopMetal2 strip (2 um at y 2,789.32 um, 2.5 um at 7.03 um) beside the outermost
# full straps, joined by TopVia2 to the TopMetal1 straps of the port rows. The northern one lies 4.32 um from
# the 10 um VSS strap below it, over runs of 116 to 241 um, which breaks TM2.bR (at least 5 um beside a line
# wider than 5 um over more than 50 um: 17 errors in runs/top_closure_2). Removing the strips took the port
# rows' straps off the grid (PSM-0069), so each strip, with its vias, moves away from the wide strap of the
# other net until the rule's spacing is met; it stays over the TopMetal1 straps that its vias land on.
set die [$block getDieArea]
set tm2_wide 5.0
set tm2_wide_space 5.0
set tm2_wide_run 50.0
set tm2_layer [$tech findLayer TopMetal2]
set moved_strips 0
set moved_vias 0
foreach net_name {VDD VSS} other {VSS VDD} {
  set wide {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2_layer} continue
      if {[$box getDY] > $tm2_wide * $dbu} {
        lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    set strips {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2_layer} continue
      if {[$box getDX] > [$box getDY] && [$box getDY] <= $tm2_wide * $dbu} {
        lappend strips $box
      }
    }
    foreach box $strips {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set shift 0
      foreach shape $wide {
        lassign $shape wx0 wy0 wx1 wy1
        set run [expr {min($x1, $wx1) - max($x0, $wx0)}]
        if {$run <= $tm2_wide_run * $dbu} continue
        set need [expr {round(($tm2_wide_space + 0.1) * $dbu)}]
        if {$wy1 <= $y0 && $y0 - $wy1 < $need} {
          set shift [expr {max($shift, $need - ($y0 - $wy1))}]
        } elseif {$wy0 >= $y1 && $wy0 - $y1 < $need} {
          set shift [expr {min($shift, -($need - ($wy0 - $y1)))}]
        }
      }
      if {$shift == 0} continue
      if {$y0 + $shift < [$die yMin] || $y1 + $shift > [$die yMax]} {
        error "pdn: the $net_name TopMetal2 strip at [expr {$y0 / double($dbu)}] um cannot move [expr {$shift / double($dbu)}] um inside the die"
      }
      set vias {}
      foreach via_box [$swire getWires] {
        if {![$via_box isVia]} continue
        set via [$via_box getBlockVia]
        if {$via eq "NULL"} {
          set via [$via_box getTechVia]
        }
        if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
        lassign [$via_box getViaXY] vx vy
        if {$vx >= $x0 && $vx <= $x1 && $vy >= $y0 && $vy <= $y1} {
          lappend vias [list $via_box $vx $vy]
        }
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $tm2_layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $type
      foreach entry $vias {
        lassign $entry via_box vx vy
        set via [$via_box getBlockVia]
        set via_type [$via_box getWireShapeType]
        if {$via eq "NULL"} {
          set via [$via_box getTechVia]
        }
        odb::dbSBox_destroy $via_box
        odb::dbSBox_create $swire $via $vx [expr {$vy + $shift}] $via_type
        incr moved_vias
      }
      incr moved_strips
    }
  }
}
puts "pdn: $moved_strips narrow TopMetal2 strips moved clear of the wide straps, with $moved_vias vias"


# pdngen stops the top's TopMetal1 straps twice the layer's spacing short of a partition. The VDD rails of the
# spine's outermost rows lie closer than that, so they got no via and were fed along Metal1 from the trunks
# (6% static drop at the spine's west end on the first routed top). Each strap is drawn on to the last rail
# of its net that it can cover at the layer's spacing from a partition, with a copy of its nearest via stack.
set die [$block getDieArea]
set tm1_spacing [[$tech findLayer TopMetal1] getSpacing]
set partition_boxes [lmap inst [partition_insts] {$inst getBBox}]
set extended_straps 0
set added_stacks 0
foreach net_name {VDD VSS} {
  set rails {}
  set straps {}
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] ne "TopMetal2"} {
          lassign [$box getViaXY] x y
          dict lappend stacks $x [list $y $box]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails $box
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps $box
      }
    }
  }

  foreach strap $straps {
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    set centre [expr {($x0 + $x1) / 2}]
    if {![dict exists $stacks $centre]} {
      continue
    }
    set own_stacks {}
    foreach entry [dict get $stacks $centre] {
      lassign $entry y box
      if {$y > [$strap yMin] && $y < [$strap yMax]} {
        lappend own_stacks $entry
      }
    }
    if {$own_stacks eq ""} {
      continue
    }
    set stack_ys [lsort -integer -unique [lmap entry $own_stacks {lindex $entry 0}]]
    set low_y [lindex $stack_ys 0]
    set high_y [lindex $stack_ys end]
    set reach_down 0
    set reach_up 0
    foreach entry $own_stacks {
      lassign $entry y box
      set reach_down [expr {max($reach_down, $y - [$box yMin])}]
      set reach_up [expr {max($reach_up, [$box yMax] - $y)}]
    }

    # room up to the partitions beyond each end
    set south_limit [$die yMin]
    set north_limit [$die yMax]
    foreach box $partition_boxes {
      if {[$box xMin] >= $x1 || [$box xMax] <= $x0} {
        continue
      }
      if {[$box yMax] <= [$strap yMin]} {
        set south_limit [expr {max($south_limit, [$box yMax] + $tm1_spacing)}]
      }
      if {[$box yMin] >= [$strap yMax]} {
        set north_limit [expr {min($north_limit, [$box yMin] - $tm1_spacing)}]
      }
    }

    set y0 [$strap yMin]
    set y1 [$strap yMax]
    foreach rail $rails {
      if {[$rail xMin] > $x0 || [$rail xMax] < $x1} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$y < $low_y && $y - $reach_down >= $south_limit} {
        set reference $low_y
        set y0 [expr {min($y0, $y - $reach_down)}]
      } elseif {$y > $high_y && $y + $reach_up <= $north_limit} {
        set reference $high_y
        set y1 [expr {max($y1, $y + $reach_up)}]
      } else {
        continue
      }
      foreach entry $own_stacks {
        lassign $entry stack_y box
        if {$stack_y == $reference} {
          odb::dbSBox_create [$box getSWire] [$box getBlockVia] $centre $y [$box getWireShapeType]
        }
      }
      incr added_stacks
    }
    if {$y0 < [$strap yMin] || $y1 > [$strap yMax]} {
      set swire [$strap getSWire]
      set layer [$strap getTechLayer]
      set type [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
      incr extended_straps
    }
  }
}
puts "pdn: $extended_straps TopMetal1 straps drawn on over $added_stacks more rails"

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
# Columns follow only the straps that run the length of a partition or of the die. The top's short
# TopMetal1 straps in the spine and the port rows lie between the partitions' pins, and a column over one
# of them would meet no supply pin of its net over the partition, but overlap the other net's pin column.
proc long_straps {shapes} {
  set long {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 > 500.0} {
      lappend long $shape
    }
  }
  return $long
}
set vdd_tm1 [lsort -real -index 0 [long_straps [supply_shapes VDD TopMetal1]]]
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
set vss_tm1 [long_straps [supply_shapes VSS TopMetal1]]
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

    dict lappend tap_columns $net_name [list $x0 $x1]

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

# Six taps a rail, three on each of the north and south edges at a sixth, a half and five sixths of the
# width, on the column nearest each point. A tap's column runs on from the die edge to the first full strap
# of its net, and every strap of the other net in its way is cut around it, vias included. Otherwise the
# column's end between the edge and that strap is joined only to the port rows' short straps, and the tap
# feeds almost nothing.
proc cut_strap {box gap_x0 gap_x1} {
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  set type [$box getWireShapeType]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbSBox_destroy $box
  if {[dbu $gap_x0] > $x0} {
    odb::dbSBox_create $swire $layer $x0 $y0 [dbu $gap_x0] $y1 $type
  }
  if {[dbu $gap_x1] < $x1} {
    odb::dbSBox_create $swire $layer [dbu $gap_x1] $y0 $x1 $y1 $type
  }
}

proc via_reaches {box layer_name} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {[[$via getTopLayer] getName] eq $layer_name}]
}

set full_strap 8.0
set tap_inset 2.5
set tm2 [$tech findLayer TopMetal2]
set tap_file [open $result_dir/power_sources.txt w]
set vdd_taps [dict create]
set cut_count 0
foreach net_name {VDD VSS} other {VSS VDD} {
  set own_straps {}
  foreach shape [dict get $horizontal $net_name] {
    lassign $shape hx0 hy0 hx1 hy1
    if {$hy1 - $hy0 >= $full_strap} {
      lappend own_straps [list $hy0 $hy1]
    }
  }
  set own_straps [lsort -real -index 0 $own_straps]
  set south_end [lindex $own_straps 0 1]
  set north_start [lindex $own_straps end 0]

  foreach fraction {0.1667 0.5 0.8333} {
    # VSS taps the column paired with each VDD tap. Chosen on their own, the west VSS tap of the 4,211 um die
    # fell on the next column, 236 um east of its VDD tap, and the spine's west end read 1.38% of VSS drop
    # (runs/top_closure_2).
    if {$net_name eq "VDD"} {
      set target [expr {$fraction * $die_width}]
    } else {
      set target [dict get $vdd_taps $fraction]
    }
    set best {}
    foreach candidate [dict get $tap_columns $net_name] {
      set centre [expr {([lindex $candidate 0] + [lindex $candidate 1]) / 2.0}]
      if {$best eq "" || abs($centre - $target) < abs(([lindex $best 0] + [lindex $best 1]) / 2.0 - $target)} {
        set best $candidate
      }
    }
    lassign $best x0 x1
    set gap_x0 [expr {$x0 - $strap_clearance}]
    set gap_x1 [expr {$x1 + $strap_clearance}]
    foreach span [list [list 0.0 $south_end] [list $north_start $die_height]] {
      lassign $span y0 y1
      foreach swire [[$block findNet $other] getSWires] {
        foreach box [$swire getWires] {
          if {[um [$box xMax]] <= $gap_x0 || [um [$box xMin]] >= $gap_x1 \
              || [um [$box yMax]] <= $y0 - $strap_clearance || [um [$box yMin]] >= $y1 + $strap_clearance} {
            continue
          }
          if {[$box isVia]} {
            if {[via_reaches $box TopMetal2]} {
              odb::dbSBox_destroy $box
            }
          } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
            cut_strap $box $gap_x0 $gap_x1
            incr cut_count
          }
        }
      }
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      odb::dbSBox_create $swire $tm2 [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
    }
    set x [expr {($x0 + $x1) / 2.0}]
    if {$net_name eq "VDD"} {
      dict set vdd_taps $fraction $x
    }
    puts $tap_file [format "%s TopMetal2 %.2f %.2f" $net_name $x $tap_inset]
    puts $tap_file [format "%s TopMetal2 %.2f %.2f" $net_name $x [expr {$die_height - $tap_inset}]]
  }
}
close $tap_file
puts "pdn: $cut_count straps cut around the tap columns"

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

# TopMetal2 shapes of the two nets closer than the strap clearance
set vdd_tm2 [lsort -real -index 0 [supply_shapes VDD TopMetal2]]
set vss_tm2 [lsort -real -index 0 [supply_shapes VSS TopMetal2]]
set too_close 0
foreach vdd $vdd_tm2 {
  lassign $vdd ax0 ay0 ax1 ay1
  foreach vss $vss_tm2 {
    lassign $vss bx0 by0 bx1 by1
    if {$bx0 >= $ax1 + $strap_clearance} {
      break
    }
    if {$bx1 > $ax0 - $strap_clearance + 0.01 && $by0 < $ay1 + $strap_clearance - 0.01 \
        && $by1 > $ay0 - $strap_clearance + 0.01 && $bx0 < $ax1 + $strap_clearance - 0.01} {
      if {[incr too_close] <= 10} {
        puts "pdn: VDD $vdd and VSS $vss closer than $strap_clearance um"
      }
    }
  }
}
if {$too_close > 0} {
  error "pdn: $too_close pairs of TopMetal2 supply shapes closer than $strap_clearance um"
}

write_db $result_dir/3_pdn.odb
