# Spine jumpers. The spine's TopMetal1 straps reach the partitions' supply pins only through the TopMetal2
# columns, and each column is cut where it crosses the other net's TopMetal2 straps. North of the spine, the
# VDD column pieces overlap the spine's last VDD TopMetal2 strap and the northern partitions' pins, but the VSS
# pieces that reach those pins start north of the spine's last VSS strap and lie beside, not over, the spine's
# VSS TopMetal1 straps (0.4 um of overlap, too little for a via). So the spine's VSS was fed only along the
# spine from the centre trunk, and its drop rose from 8 mV at the trunk to 17.4 mV at the west end (run
# top_closure_4). Each column piece that runs from the spine into a partition gets a TopMetal1 jumper to the
# nearest strap of its net, kept 3 um from the other net's TopMetal1, with TopVia2 cuts where the piece and
# the jumper overlap, clear of the cuts already drawn (cuts on the arrays where the straps cross broke the
# TopVia2 width and spacing rules, TV2.a and TV2.b, in run top_closure_5). The grid stage draws none of this
# yet, so the top's ECO draws it on the routed top, where no signal wire uses TopMetal1 at these places (the
# stage fails if one does).
proc spine_jumpers {net_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set tm1 [$tech findLayer TopMetal1]
  set via [$tech findVia TopVia2EWNS]
  set net [$block findNet $net_name]
  set clearance [expr {round(3.0 * $dbu)}]
  # a TopVia2 cut with its enclosure on each side, and the pitch of the columns' cuts
  set via_half [expr {round(0.95 * $dbu)}]
  set via_pitch [expr {round(1.96 * $dbu)}]
  set margin [expr {round(2.0 * $dbu)}]
  set beyond [expr {round(5.0 * $dbu)}]

  set pieces {}
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$layer eq "TopMetal2" && $width <= 6 * $dbu && $height > $width} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "TopMetal1" && $width <= 6 * $dbu && $height > 100 * $dbu && $height < 500 * $dbu} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # TopVia2 cuts already drawn, on any supply net, widened by the cut spacing and half a cut
  set cut_keepouts {}
  set keepout [expr {round((1.06 + 0.45) * $dbu)}]
  foreach supply [$block getNets] {
    if {[$supply getSigType] ni {POWER GROUND}} continue
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via_def [$box getTechVia]
        if {$via_def eq "NULL"} {
          set via_def [$box getBlockVia]
        }
        if {[[$via_def getBottomLayer] getName] ne "TopMetal1"} continue
        lappend cut_keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
          [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
      }
    }
  }
  # TopMetal1 of the other supply nets and of signal routes
  set others {}
  foreach other [$block getNets] {
    if {$other eq $net} continue
    if {[$other getSigType] in {POWER GROUND}} {
      foreach wire [$other getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $tm1} {
            lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set signal_boxes [signal_boxes $tm1]

  set added [odb::dbSWire_create $net ROUTED]
  set jumpers 0
  set cuts 0
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    set best ""
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set y0 [expr {max($py0, $sy0) + $margin}]
      set y1 [expr {min($py1, $sy1) - $margin}]
      # the piece must run on beyond the strap into a partition
      if {$y1 - $y0 < 10 * $dbu || !($py1 > $sy1 + $beyond || $py0 < $sy0 - $beyond)} continue
      set distance [expr {abs(($px0 + $px1) / 2 - ($sx0 + $sx1) / 2)}]
      if {$distance > 12 * $dbu} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strap $y0 $y1]
      }
    }
    if {$best eq ""} continue
    lassign $best distance strap y0 y1
    lassign $strap sx0 sy0 sx1 sy1
    set x0 [expr {min($px0, $sx0)}]
    set x1 [expr {max($px1, $sx1)}]
    # kept clear of the other net's TopMetal1
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy0 >= $y1 + $clearance || $oy1 <= $y0 - $clearance} continue
      if {$ox1 <= $sx0 && $ox1 + $clearance > $x0} {
        set x0 [expr {$ox1 + $clearance}]
      }
      if {$ox0 >= $sx1 && $ox0 - $clearance < $x1} {
        set x1 [expr {$ox0 - $clearance}]
      }
    }
    set cut_x0 [expr {max($x0, $px0)}]
    set cut_x1 [expr {min($x1, $px1)}]
    if {$cut_x1 - $cut_x0 < 2 * $via_half || $x0 > $sx0 || $x1 < $sx1} {
      puts "spine_jumpers: $net_name piece at ([expr {$px0 / double($dbu)}], [expr {$py0 / double($dbu)}]) has no room"
      continue
    }
    foreach box $signal_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 + $clearance && $bx1 > $x0 - $clearance && $by0 < $y1 + $clearance && $by1 > $y0 - $clearance} {
        error "spine_jumpers: a signal wire on TopMetal1 lies at a $net_name jumper ([expr {$x0 / double($dbu)}],\
          [expr {$y0 / double($dbu)}])"
      }
    }
    odb::dbSBox_create $added $tm1 $x0 $y0 $x1 $y1 STRIPE
    set cut_x [expr {($cut_x0 + $cut_x1) / 2}]
    # cuts clear of the cuts already drawn (the TopVia2 arrays where the straps cross)
    for {set y [expr {$y0 + $via_half}]} {$y <= $y1 - $via_half} {incr y $via_pitch} {
      set clear 1
      foreach box $cut_keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$cut_x > $kx0 && $cut_x < $kx1 && $y > $ky0 && $y < $ky1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $added $via $cut_x $y STRIPE
        incr cuts
      }
    }
    incr jumpers
    puts [format "spine_jumpers: %s jumper %.2f %.2f %.2f %.2f" $net_name [expr {$x0 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  puts "spine_jumpers: $net_name $jumpers jumpers, $cuts TopVia2 cuts"
  return $jumpers
}

# {x0 y0 x1 y1 ...} of the signal wires' segments, patches and vias on a layer, widened by a micron
proc signal_boxes {layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half $dbu
  set boxes {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set current ""
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set current [$decoder getLayer]
        set previous ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$previous ne "" && $current eq $layer} {
          lassign $previous x0 y0
          lassign $point x1 y1
          lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        }
        set previous $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {($bottom eq $layer || $top eq $layer) && $previous ne ""} {
          lassign $previous x y
          lappend boxes [list [expr {$x - 2 * $half}] [expr {$y - 2 * $half}] [expr {$x + 2 * $half}] [expr {$y + 2 * $half}]]
        }
        set current [expr {$current eq $bottom ? $top : $bottom}]
      } elseif {$op == $odb::dbWireDecoder_RECT && $current eq $layer && $previous ne ""} {
        lassign $previous x y
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        lappend boxes [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  # the decoder is left to the session: deleting it by hand corrupted the heap
  puts "signal_boxes: [llength $boxes] signal shapes on [$layer getName]"
  return $boxes
}
