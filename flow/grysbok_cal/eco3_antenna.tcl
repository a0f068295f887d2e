# Top antenna ECO on the second timing round's route. On that route, 67 nets break a cumulative area rule
# (runs/top_closure_5): long Metal2 and Metal4 wires whose drivers lie far from the gate, up to 5.3 times the
# limit of 200 at one pin. Diodes that the legaliser puts 20 to 30 um from their pins, as a first form of this
# stage did (81 diodes, 67 nets to 45, the worst unchanged), do not count there, so the gate area is raised
# instead: the ratio is the metal's area over the gate area that it reaches. Each gate pin over a limit, with
# its worst ratio f times the limit, needs 1.2 f times its gate area (the kit's LEF). Its cell is sized up in
# place where a stronger cell of its family has that much on the pin; otherwise a buffer with that much on its
# input takes the pin beside it (the largest, sg13g2_buf_16, where none has). Only the changed cells are
# legalised and only the touched nets routed again, every other wire kept, as in eco2_route.tcl. A reroute
# can leave a new pin over a limit (one round on a first build of the second round's route: 67 nets to 1), so
# rounds repeat while one is over, three at most.
source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_eco2.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
        error "eco3: a required ratio without its net, pin or ratio in $report_file"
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
      error "eco3: unread line in $report_file: $line"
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
      return [$inst findITerm $pin_name]
    }
  }
  error "eco3: no instance for pin $name"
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

# One round: edits from the verbose report, legalisation of the changed cells, routing of the touched nets.
# The reroute of a long net can leave a new pin over a limit, so rounds repeat, three at most.
proc antenna_round {round report_file} {
  global block areas report_dir
  remove_fillers
  set before [net_signatures]
  set sized 0
  set buffered [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco3_buf_*]]
  set first_buffer $buffered
  set skipped 0
  set changed_insts {}
  set edits [open $report_dir/7_eco3_edits_$round.rpt w]
  dict for {name entry} [pins_over $report_file] {
    lassign $entry net_name factor
    set iterm [find_iterm $block $name]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK" || ![dict exists $areas $master $pin]} {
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
    set buffer_master sg13g2_buf_16
    foreach candidate {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {[dict get $areas $candidate A] >= $need} {
        set buffer_master $candidate
        break
      }
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] eco3_buf_$buffered]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend changed_insts [$buffer getName]
    set output [odb::dbNet_create $block eco3_net_$buffered]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts $edits [format "%s: %.2f times the limit, %s takes the pin (%.4f um2 on A against %.4f needed)" $name \
      $factor [$buffer getName] [dict get $areas $buffer_master A] $need]
    incr buffered
  }
  close $edits
  puts "eco3: round $round, $sized cells sized, [expr {$buffered - $first_buffer}] buffers added, $skipped pins skipped"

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
  destroy_changed_wires $before
  global_connect

  # a new net takes the guides of the net at its driver's input
  foreach inst_name $changed_insts {
    if {![string match eco3_buf_* $inst_name]} continue
    set buffer [$block findInst $inst_name]
    set source [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach guide [$source getGuides] {
      odb::dbGuide_create $output [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
  }

  set drc_report $report_dir/7_eco3_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  return [count_route_violations $drc_report]
}

set_thread_count [ord::thread_count]
set report_file $report_dir/7_eco3_antenna_0.rpt
set before_count [check_antennas -verbose -report_file $report_file]
puts "eco3: $before_count antenna nets before repair"
set count $before_count
set round 0
set violations 0
while {$count > 0 && $round < 3 && $violations == 0} {
  incr round
  set violations [antenna_round $round $report_file]
  set report_file $report_dir/7_eco3_antenna_$round.rpt
  set count [check_antennas -verbose -report_file $report_file]
  puts "eco3: round $round, $count antenna nets and $violations routing violations after it"
}
file copy -force $report_file $report_dir/7_eco3_antenna.rpt
puts "eco3: antenna nets $before_count before, $count after $round rounds; $violations routing violations"
if {![design_is_routed -verbose]} {
  write_db $result_dir/7_eco3_unclean.odb
  error "eco3: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_eco3_unclean.odb
  error "eco3: $violations routing violations remain"
}
write_db $result_dir/7_eco3.odb
