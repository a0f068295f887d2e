# Top ECO, second round, setup and load session at the slow corner in the functional mode (capture and BIST
# time the same paths), on the extraction of the first round's fresh route. After that route, sign-off found 8
# weight-merge endpoints at up to -0.218 ns (run top_closure_4), all from g_queue[3].u_queue/words[0] through
# a NAND3 of one size that drives 68 fF of wire (0.97 ns) and a NAND2 and fanout buffers that drive 140 to
# 200 fF, and one register output over the capacitance limit (u_bist_seq/mbist_status[64], 304 fF against
# 300). Each cell on a path within the margin whose stage takes over the threshold is swapped for the next
# stronger cell of its family in place; a cell of one size that drives a wire of over 20 fF gets a buffer
# beside it that takes the wire, once. Drivers of pins at over 0.9 of a slew or capacitance limit are sized
# up the same way. Legalisation and routing of the touched nets follow in the round's last session.
source flow/grysbok_cal/top.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

foreach corner [dict keys $corner_libs] {
  if {$corner ne "slow"} {
    dict unset corner_libs $corner
  }
}
read_kit_libraries
read_db $result_dir/7_eco.odb
set clock_tree_built 1
source $platform_dir/setRC.tcl
scale_signal_rc $estimate_rc_scale
read_sdc constraints/grysbok_cal/func.sdc
set_dont_use $repair_dont_use
estimate_parasitics -placement
read_spef -corner slow $result_dir/7_eco2_before_slow.spef
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set report_file $report_dir/7_eco2_setup.rpt
set report [open $report_file w]
puts $report [format "before: slow max wns %.3f  tns %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# the next stronger cell of the same family, or "" if none may be used
proc stronger_cell {master} {
  global repair_dont_use
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $drive && $name ni $repair_dont_use \
        && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# cells that the ECO may not touch
proc untouchable {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  return [expr {[get_property $cell is_hierarchical] || [sta::sta_to_db_inst $cell] eq "NULL"
    || [string match "*clk*" $name] || $master eq "cal_partition" || [string match "RM_*" $master]}]
}

# capacitance (fF) on the net that a cell's output pin drives, pins and wire
proc output_load {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
}

# A buffer beside a driver takes all the loads of its output net. The resizer's insert_buffer estimates the
# parasitics again, which it refuses once an extraction is read, so the buffer is added in the database.
proc buffer_output {inst mterm index} {
  set block [ord::get_db_block]
  set iterm [$inst getITerm $mterm]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco2_buf_$index]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco2_net_$index]
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

set margin 0.1
set threshold 0.1
set buffer_threshold 0.25
set buffer_load 20.0
set buffered {}
set sized 0
set inserted 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
  foreach path_end $ends {
    set last_arrival ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
        set stage [expr {$arrival - $last_arrival}]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && $stage > $threshold} {
          set name [get_full_name $cell]
          if {![dict exists $candidates $name] || [lindex [dict get $candidates $name] 0] < $stage} {
            dict set candidates $name [list $stage [get_full_name $pin]]
          }
        }
      }
      set last_arrival $arrival
    }
  }
  set changed 0
  dict for {name entry} $candidates {
    lassign $entry stage pin_name
    set cell [get_cells $name]
    if {[untouchable $cell]} continue
    set master [get_property $cell ref_name]
    set larger [stronger_cell $master]
    if {$larger ne ""} {
      replace_cell $cell $larger
      incr changed
      incr sized
      puts $report "round $round: $name $master -> $larger (stage [format %.3f $stage] ns)"
      continue
    }
    set pin [get_pins $pin_name]
    set load [output_load $pin]
    if {$stage > $buffer_threshold && $load > $buffer_load && $name ni $buffered} {
      set buffer [buffer_output [sta::sta_to_db_inst $cell] [[sta::sta_to_db_pin $pin] getMTerm] $inserted]
      lappend buffered $name
      incr changed
      incr inserted
      puts $report "round $round: $name ($master, stage [format %.3f $stage] ns, [format %.1f $load] fF) drives\
        [$buffer getName] (sg13g2_buf_4)"
    }
  }
  # The parasitics cannot be estimated again once the extraction is read, so a new buffer's nets carry pin
  # loads only, while its driver's net keeps its whole extracted wire: figures after a buffer is added are
  # estimates, and the route's extraction decides.
  puts $report [format "round %d: %d paths within %.2f ns, %d cells changed; slow max wns %.3f  tns %.3f" $round \
    [llength $ends] $margin $changed [sta::worst_slack -max] [sta::total_negative_slack -max]]
  if {$changed == 0} break
}

# {pin ratio ...} of the pins whose slew or capacitance reaches the fraction of its limit
proc loaded_pins {check fraction} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 1000 -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit value]} {
      set ratio [expr {$value / $limit}]
      if {$ratio >= $fraction} {
        lappend found $pin $ratio
      }
    }
  }
  return $found
}
set electrical 0
foreach check {max_slew max_capacitance} {
  foreach {name ratio} [loaded_pins $check 0.9] {
    set net [get_nets -of_objects [get_pins $name]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[untouchable $cell]} continue
    set master [get_property $cell ref_name]
    set larger [stronger_cell $master]
    if {$larger eq ""} {
      puts $report "$check: [get_full_name $cell] ($master) at [format %.2f $ratio] of its limit has no stronger cell"
      continue
    }
    replace_cell $cell $larger
    incr electrical
    puts $report "$check: [get_full_name $cell] $master -> $larger at [format %.2f $ratio] of its limit"
  }
}
puts $report [format "after: slow max wns %.3f  tns %.3f; %d cells sized, %d buffers added on paths, %d drivers sized\
  for slew or load" [sta::worst_slack -max] [sta::total_negative_slack -max] $sized $inserted $electrical]
close $report
puts [exec cat $report_file]
write_db $result_dir/7_eco2_setup.odb
