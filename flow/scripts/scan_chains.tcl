# Scan chains are stitched after global placement, in a serpentine order over bands of the core, so that
# each link runs to a neighbour. Chains are cut from that order into segments whose lengths differ by one
# flop at most.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A flop whose clock pin is driven by an inverter captures on the falling edge.
proc scan_flop_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        return fall
      }
    }
  }
  return rise
}

proc scan_serpentine {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# Splits flops into count segments in serpentine order. Falling-edge flops go to the head of the first
# segment, because a falling-edge flop behind a rising one in the same group would take the new value in
# the same pulse. No segment ends on a flop that matches avoid_end (a synchronizer's first stage).
proc scan_segments {flops count band avoid_end} {
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[scan_flop_edge $inst] eq "fall"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat $falling [scan_serpentine $rising $band]]
  set total [llength $ordered]
  set segments {}
  set first 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
    set segment [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    set last [expr {[llength $segment] - 1}]
    set swap $last
    while {$swap >= 0 && [string match $avoid_end [[lindex $segment $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "scan: segment $k holds only flops matching $avoid_end"
    }
    if {$swap != $last} {
      set end [lindex $segment $last]
      lset segment $last [lindex $segment $swap]
      lset segment $swap $end
    }
    lappend segments $segment
  }
  return $segments
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Each chain k runs from the net head(k) through segment k to tail(k): a port ({port NAME}) or the
# input pin of a hardened block ({pin INSTANCE PIN}), which is taken off the net it had.
proc scan_stitch {segments heads tails enable_net} {
  set block [ord::get_db_block]
  foreach segment $segments head $heads tail $tails {
    set previous $head
    foreach inst $segment {
      [$inst findITerm SCE] connect $enable_net
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [scan_net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    lassign $tail kind name pin
    if {$kind eq "port"} {
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      $bterm disconnect
      # the port keeps its own name, so a constant net that carried it is renamed
      if {$old ne "NULL" && [$old getName] eq $name} {
        $old rename "${name}_constant"
      }
      $bterm connect $previous
    } else {
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect $previous
    }
  }
}

proc scan_write_chains {file segments tails} {
  set out [open $file w]
  puts $out [join {chain position kind name detail} "\t"]
  set chain 0
  foreach segment $segments tail $tails {
    set position 0
    foreach inst $segment {
      puts $out [join [list $chain $position flop [$inst getName] [scan_flop_edge $inst]] "\t"]
      incr position
    }
    lassign $tail kind name pin
    if {$kind eq "pin"} {
      regexp {\[(\d+)\]} $pin -> index
      puts $out [join [list $chain $position partition $name $index] "\t"]
    }
    incr chain
  }
  close $out
}
