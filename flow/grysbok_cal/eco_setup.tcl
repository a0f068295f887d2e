# Top ECO, second session: setup on the extraction at the slow corner, in the functional mode (capture and
# BIST time the same paths). On the first build on the signed-off partition (runs/top_closure_4), 17
# endpoints of the weight merge missed by up to 0.331 ns, from the queue words through single-drive NAND
# gates that each drive 60 to 100 fF of wire to the output register. The resizer cannot rebuffer from
# extracted parasitics, and its setup repair on the routed top once ended with signal 11 in the global
# router's callback, so each cell on a path within 0.1 ns of failing whose stage takes over 0.1 ns is
# swapped for the next stronger cell of its family, in place; legalisation and routing follow in the last
# session. The NAND3 and O21AI gates on these paths come in one size only, and their delay is mostly their
# input slew: sizing only stages over 0.3 ns left -0.308 ns, sizing from 0.1 ns gave +0.171 ns (120 cells).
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
read_db $result_dir/7_route.odb
set clock_tree_built 1
source $platform_dir/setRC.tcl
scale_signal_rc $estimate_rc_scale
read_sdc constraints/grysbok_cal/func.sdc
set_dont_use $repair_dont_use
read_spef -corner slow $result_dir/7_eco_before_slow.spef

set report_file $report_dir/7_eco_setup.rpt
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

set margin 0.1
# arrivals are in the library's unit, ns
set threshold 0.1
set sized 0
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
          if {![dict exists $candidates $name] || [dict get $candidates $name] < $stage} {
            dict set candidates $name $stage
          }
        }
      }
      set last_arrival $arrival
    }
  }
  set changed 0
  dict for {name stage} $candidates {
    set cell [get_cells $name]
    if {[get_property $cell is_hierarchical] || [sta::sta_to_db_inst $cell] eq "NULL"} continue
    set master [get_property $cell ref_name]
    if {[string match "*clk*" $name] || $master eq "cal_partition" || [string match "RM_*" $master]} continue
    set larger [stronger_cell $master]
    if {$larger eq ""} {
      puts $report "round $round: $name ($master, stage [format %.3f $stage] ns) has no stronger cell"
      continue
    }
    replace_cell $cell $larger
    incr changed
    puts $report "round $round: $name $master -> $larger (stage [format %.3f $stage] ns)"
  }
  incr sized $changed
  puts $report [format "round %d: %d paths within %.2f ns, %d cells sized; slow max wns %.3f  tns %.3f" $round \
    [llength $ends] $margin $changed [sta::worst_slack -max] [sta::total_negative_slack -max]]
  if {$changed == 0} break
}
puts $report [format "after: slow max wns %.3f  tns %.3f, %d cells sized" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] $sized]
close $report
puts [exec cat $report_file]
write_db $result_dir/7_eco_setup.odb
