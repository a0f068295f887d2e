# Antenna ECO at the partitions' inputs, on the first antenna ECO's route (make top-eco4).
#
# The partition's abstract has no antenna data, so the router's check cannot see the gates inside a
# partition that the top's wires reach through its input pins. The antenna probe with the kit's deck,
# counting a diode only at the layers through which it already joins the gate (make strict-antenna, run
# top_closure_5), found 40 such gates over the cumulative rule of 200 (up to 584.8), nearly all the
# partition's hold buffers on its csr_wdata, csr_addr and vec_data pins, fed by the top's long Metal3 wires.
# The partition protects every input with a diode of its own, but where its own route joins that diode
# above the pin's layer, the diode does not count at the pin's layer.
#
# This stage gives each partition input pin, in this session, the gate area that its net reaches inside
# the partition (partition_pin_antenna.py, from the routed partition) and no diode. It takes half that
# area, since the partition's own metal on these nets is up to about half of what the rule leaves: on the
# hand-off of run top_closure_5, the router's check then flags 263 partition pins, among them every pin
# that leads to a gate that the probe found (at 0.6 of the area two were missed, at 0.8 three). Each flagged
# partition pin gets a buffer beside it, so that only a short stub of the top's metal reaches it, and the
# long wire ends at the buffer's input, which the router's check sees. A standard-cell pin over a rule is
# sized or buffered as in eco3_antenna.tcl. Only the changed cells are legalised and only the touched nets
# routed again, every other wire kept. A reroute can leave a new pin over a limit, so rounds repeat while one
# is over, three at most.
#
# The partition master in the saved database keeps these pin values, so later checks of the database see
# them too.
source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_eco3.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the share of the partition's gate area that the check is given
set gate_share 0.5

# {pin area} of the partition's input pins, from the routed partition
set partition_master [[ord::get_db] findMaster cal_partition]
set pin_table $result_dir/reports/7_eco4_partition_pins.tsv
set pin_file [open $pin_table]
set modelled 0
set partition_gate {}
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength [split $line \t]] != 5} {
    close $pin_file
    error "eco4: unread line in $pin_table: $line"
  }
  lassign [split $line \t] pin gate diode metal sinks
  set mterm [$partition_master findMTerm $pin]
  if {$mterm eq "NULL"} {
    close $pin_file
    error "eco4: the partition's abstract has no pin $pin"
  }
  if {$gate <= 0} continue
  set model [$mterm createDefaultAntennaModel]
  $model addGateAreaEntry [expr {$gate_share * $gate}]
  dict set partition_gate $pin [expr {$gate_share * $gate}]
  incr modelled
}
close $pin_file
if {$modelled == 0} {
  error "eco4: no partition pin has a gate area in $pin_table"
}
puts "eco4: $modelled partition input pins given [format %.2f $gate_share] of their gate area"

# {master {pin area ...}} of ANTENNAGATEAREA in the cell LEF
proc gate_areas {lef} {
  set areas {}
  set macro ""
  set pin ""
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area] && $macro ne "" && $pin ne ""} {
      dict set areas $macro $pin $area
    }
  }
  close $file
  return $areas
}
set areas [gate_areas $platform_dir/lef/sg13g2_stdcell.lef]

# {pin {net factor}} of every gate pin over a rule with a limit, factor the worst ratio over its limit
proc pins_over {report_file} {
  set found {}
  set net ""
  set pin ""
  set ratio ""
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (.*)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^Pin: +(\S+) \(} $line -> pin]} {
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio: +([0-9.]+)$} $line -> - - ratio]} {
    } elseif {[regexp {^Required ratio: +([0-9.]+)} $line -> required]} {
      if {$ratio eq "" || $net eq "" || $pin eq ""} {
        close $report
        error "eco4: a required ratio without its net, pin or ratio in $report_file"
      }
      if {$required > 0 && $ratio > $required} {
        set factor [expr {$ratio / $required}]
        if {![dict exists $found $pin] || [lindex [dict get $found $pin] 1] < $factor} {
          dict set found $pin [list $net $factor]
        }
      }
      set ratio ""
    } elseif {$line ne "" && ![string match "Layer:*" $line]} {
      close $report
      error "eco4: unread line in $report_file: $line"
    }
  }
  close $report
  return $found
}

# The report escapes brackets, the database may or may not.
proc find_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [string map {\\ ""} $pin_name]]
      }
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "eco4: no instance pin for $name"
}

# the weakest cell of the master's family, stronger than it, with at least the area on the pin, or ""
proc larger_gate {master pin need} {
  global areas repair_dont_use
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  dict for {other pins} $areas {
    if {![regexp "^${family}_(\[0-9\]+)\$" $other -> other_drive] || $other_drive <= $drive} continue
    if {$other in $repair_dont_use || ![dict exists $pins $pin] || [dict get $pins $pin] < $need} continue
    if {$best eq "" || $other_drive < $best_drive} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# the smallest buffer with at least the area on its input, else the largest
proc buffer_for {need} {
  global areas
  foreach candidate {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {[dict get $areas $candidate A] >= $need} {
      return $candidate
    }
  }
  return sg13g2_buf_16
}

# the signal nets named in a router's violation report
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $file
  return $nets
}

# centre of the instance pin's shapes, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer on the pin's net takes the pin; it stands at (x, y) until legalised.
proc buffer_pin {iterm master x y} {
  global block buffered
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco4_buf_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco4_net_$buffered]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  incr buffered
  return $buffer
}

# One round: edits from the verbose report, legalisation of the changed cells, routing of the touched nets.
proc antenna_round {round report_file} {
  global block areas report_dir partition_gate buffered dbu
  remove_fillers
  set before [net_signatures]
  set sized 0
  set first_buffer $buffered
  set skipped 0
  set changed_insts {}
  set partition_buffers {}
  set edits [open $report_dir/7_eco4_edits_$round.rpt w]
  dict for {name entry} [pins_over $report_file] {
    lassign $entry net_name factor
    set iterm [find_iterm $block $name]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts $edits "skipped $name ($master): clock net"
      incr skipped
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      if {![dict exists $partition_gate $pin]} {
        puts $edits "skipped $name ($master): no gate area given"
        incr skipped
        continue
      }
      # a pin that a buffer of this stage already drives is over on its stub alone, which another buffer
      # would not shorten
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {[string match eco4_buf_* $driver]} {
        puts $edits [format "left %s: %.2f times the limit on the stub from %s" $name $factor $driver]
        incr skipped
        continue
      }
      set need [expr {1.2 * $factor * [dict get $partition_gate $pin]}]
      set buffer_master [buffer_for $need]
      lassign [iterm_centre $iterm] x y
      set buffer [buffer_pin $iterm $buffer_master $x $y]
      lappend changed_insts [$buffer getName]
      lappend partition_buffers [list [$buffer getName] $x $y]
      puts $edits [format "%s: %.2f times the limit, %s (%s) takes the pin" $name $factor [$buffer getName] \
        $buffer_master]
      continue
    }
    if {![dict exists $areas $master $pin]} {
      puts $edits "skipped $name ($master): not a standard cell's signal input"
      incr skipped
      continue
    }
    set area [dict get $areas $master $pin]
    set need [expr {1.2 * $factor * $area}]
    set larger [larger_gate $master $pin $need]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      lappend changed_insts [$inst getName]
      incr sized
      puts $edits [format "%s: %.2f times the limit, %s -> %s (%.4f to %.4f um2 on %s)" $name $factor $master \
        $larger $area [dict get $areas $larger $pin] $pin]
      continue
    }
    set buffer_master [buffer_for $need]
    lassign [$inst getLocation] x y
    set buffer [buffer_pin $iterm $buffer_master $x $y]
    lappend changed_insts [$buffer getName]
    puts $edits [format "%s: %.2f times the limit, %s takes the pin (%.4f um2 on A against %.4f needed)" $name \
      $factor [$buffer getName] [dict get $areas $buffer_master A] $need]
  }
  close $edits
  puts "eco4: round $round, $sized cells sized, [expr {$buffered - $first_buffer}] buffers added, $skipped pins\
    skipped or left"

  # only the changed and new cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_regions
  detailed_placement -incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # how far legalisation took each partition pin's buffer from its pin
  set worst 0
  set far 0
  set moves [open $report_dir/7_eco4_moves_$round.rpt w]
  foreach entry $partition_buffers {
    lassign $entry name x y
    lassign [[$block findInst $name] getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    puts $moves [format "%s %.1f um" $name $distance]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20} {
      incr far
    }
  }
  close $moves
  puts [format "eco4: round %d, partition pin buffers at most %.1f um from their pins, %d over 20 um" $round \
    $worst $far]

  destroy_changed_wires $before
  global_connect

  # a new net takes the guides of the net at its driver's input
  foreach inst_name $changed_insts {
    if {![string match eco4_buf_* $inst_name]} continue
    set buffer [$block findInst $inst_name]
    set source [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach guide [$source getGuides] {
      odb::dbGuide_create $output [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
  }

  set drc_report $report_dir/7_eco4_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  # A violation that the router's last iterations keep (one Metal4 short on a first build) is routed
  # again with the wires of its signal nets removed, twice at most.
  set retry 0
  while {[count_route_violations $drc_report] > 0 && $retry < 2} {
    incr retry
    set nets [violation_nets $drc_report]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco4: round $round, retry $retry: wires of [llength $nets] nets in violations removed ([join $nets {, }])"
    file copy -force $drc_report $report_dir/7_eco4_drc_${round}_before_retry_$retry.rpt
    detailed_route -output_drc $drc_report -verbose 1
  }
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  return [count_route_violations $drc_report]
}

set_thread_count [ord::thread_count]
set buffered 0
set report_file $report_dir/7_eco4_antenna_0.rpt
set before_count [check_antennas -verbose -report_file $report_file]
puts "eco4: $before_count antenna nets before repair, with the partition pins' gate area"
set count $before_count
set round 0
set violations 0
while {$count > 0 && $round < 3 && $violations == 0} {
  incr round
  set violations [antenna_round $round $report_file]
  set report_file $report_dir/7_eco4_antenna_$round.rpt
  set count [check_antennas -verbose -report_file $report_file]
  puts "eco4: round $round, $count antenna nets and $violations routing violations after it"
}
file copy -force $report_file $report_dir/7_eco4_antenna.rpt
puts "eco4: antenna nets $before_count before, $count after $round rounds; $violations routing violations;\
  $buffered buffers added"
if {![design_is_routed -verbose]} {
  write_db $result_dir/7_eco4_unclean.odb
  error "eco4: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_eco4_unclean.odb
  error "eco4: $violations routing violations remain"
}
if {$count > 0} {
  write_db $result_dir/7_eco4_unclean.odb
  error "eco4: $count antenna nets remain"
}
write_db $result_dir/7_eco4.odb
