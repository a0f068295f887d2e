source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/6_groute.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Legalisation can leave a repair buffer in the port rows along the die edge beside a partition, with
# its nets leading to the spine or a trunk. The router then ran such a net straight over the partition:
# on the third build wire4511 of the weight output sat at (1327.7, 11.3) um between a trunk buffer and a
# spine buffer, and its shorts with u_part2 were the last ten violations. Such a cell goes to the spine or
# trunk side of the partition nearest the centre of its other pins, and its nets are routed again.
set partition_boxes [lmap inst [partition_insts] {$inst getBBox}]
set die [$block getDieArea]
set low_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set high_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
  lassign [$inst getLocation] x y
  if {$y >= $low_edge && $y < $high_edge} continue
  set beside {}
  foreach box $partition_boxes {
    if {$x > [$box xMin] && $x + [$master getWidth] < [$box xMax]} {
      set beside $box
    }
  }
  if {$beside eq ""} continue
  set xs {}
  set ys {}
  set ported 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} {
      set ported 1
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$other_inst getLocation] other_x other_y
      lappend xs $other_x
      lappend ys $other_y
    }
  }
  if {$ported || $xs eq ""} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {abs($centre_y - $y) < 60000} continue
  set sides {}
  if {[$beside yMin] > [$die yMin]} {
    lappend sides [list $centre_x [expr {[$beside yMin] - 20000}]]
  }
  if {[$beside yMax] < [$die yMax]} {
    lappend sides [list $centre_x [expr {[$beside yMax] + 5000}]]
  }
  if {[$beside xMin] > [$die xMin]} {
    lappend sides [list [expr {[$beside xMin] - 20000}] $centre_y]
  }
  if {[$beside xMax] < [$die xMax]} {
    lappend sides [list [expr {[$beside xMax] + 5000}] $centre_y]
  }
  set best {}
  foreach side $sides {
    lassign $side side_x side_y
    set side_x [expr {max([$beside xMin] - 20000, min([$beside xMax] + 5000, $side_x))}]
    set side_y [expr {max([$beside yMin] - 20000, min([$beside yMax] + 5000, $side_y))}]
    set distance [expr {abs($side_x - $centre_x) + abs($side_y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $side_x $side_y $distance]
    }
  }
  lappend strays [list $inst [lindex $best 0] [lindex $best 1]]
}
if {[llength $strays] > 0} {
  set before [dict create]
  foreach stray $strays {
    lassign $stray inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set before [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  global_route -start_incremental
  foreach stray $strays {
    lassign $stray inst stray_x stray_y
    puts "droute: [$inst getName] moved from [lmap value [$inst getLocation] {expr {$value / 1000.0}}] to\
      [expr {$stray_x / 1000.0}] [expr {$stray_y / 1000.0}]"
    $inst setLocation $stray_x $stray_y
    $inst setPlacementStatus PLACED
  }
  join_regions
  detailed_placement -max_displacement {1000 200}
  foreach net [dict values $before] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
puts "droute: [llength $strays] cells moved out of the edge rows beside a partition"

# Filler goes in before routing, so the router sees the final Metal1. Decap cells are left out because
# they break the kit's Metal1 spacing rule next to some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the router's own count, from its last report
proc route_violations {report_file} {
  set violations 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return $violations
}

# detailed routing
set_thread_count [ord::thread_count]
set drc_report $report_dir/7_route_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set violations [route_violations $drc_report]
if {![design_is_routed]} {
  error "droute: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_route_unclean.odb
  error "droute: $violations routing violations remain"
}

# Antennas are repaired in a stage of its own (antenna.tcl) as an ECO on this database. Repair inside this
# session reran the whole route (an hour on six threads) and once stopped with DRT-0206, broken connectivity
# on 233 nets, which left no routed database at all.
write_db $result_dir/7_route.odb
set antennas [check_antennas -report_file $report_dir/7_antenna.rpt]
puts "droute: clean route with $antennas antenna nets"
