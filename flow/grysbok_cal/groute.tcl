source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/5_cts.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set_dont_use $repair_dont_use

# Legalisation can leave a repair buffer in the port rows along the die edge beside a partition, with
# its nets leading to the spine or a trunk. The router then ran such a net straight over the partition:
# on the third build wire4511 of the weight output sat at (1327.7, 11.3) um between a trunk buffer and a
# spine buffer, and its shorts with u_part2 were the last ten violations. Such a cell goes to the spine or
# trunk side of the partition nearest the centre of its other pins, ahead of the diodes.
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
foreach stray $strays {
  lassign $stray inst stray_x stray_y
  puts "groute: [$inst getName] moved from [lmap value [$inst getLocation] {expr {$value / 1000.0}}] to\
    [expr {$stray_x / 1000.0}] [expr {$stray_y / 1000.0}]"
  $inst setLocation $stray_x $stray_y
  $inst setPlacementStatus PLACED
}
puts "groute: [llength $strays] cells moved out of the edge rows beside a partition"

# The partitions' abstracts give the top no antenna data for their output pins, so each of the top's gates
# that a partition drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [partition_insts] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      lassign [[$sink getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "groute: $diodes diodes at gates driven by the partitions"

# Long nets: the first clean route left 459 nets over an antenna ratio (worst 406 against 200), and its
# repair as an ECO made the router start again from the whole top. Of the failing nets found in the global
# route's database, 89% spanned over 300 um, and such nets have about 5,800 gate inputs. Each of those
# inputs gets a diode beside it before routing, as the partition-driven gates do.
set span_limit 300.0
sta::worst_slack_cmd max
set dbu [$block getDbUnitsPerMicron]
set long_nets 0
set long_diodes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set xs {}
  set ys {}
  set sinks {}
  set partition_driven 0
  set clock_net 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {(^|/)(clk|delaybuf)} [$inst getName]]} {
      set clock_net 1
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$inst getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[[$inst getMaster] isBlock]} {
      if {[$iterm isOutputSignal]} {
        set partition_driven 1
      }
    } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {$clock_net || $partition_driven || [llength $xs] < 2 || [llength $sinks] == 0} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span < $span_limit} continue
  # clock nets, which the timer knows once the tree is built, get none
  foreach sink $sinks {
    # the database escapes some names' brackets and not others
    set name [string map {\\ ""} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    set name [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "groute: no timer pin for [[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
    if {[sta::is_clock [lindex $pin 0]]} {
      set clock_net 1
      break
    }
  }
  if {$clock_net} continue
  incr long_nets
  foreach sink $sinks {
    set diode [odb::dbInst_create $block $diode_master "long_net_diode_$long_diodes"]
    lassign [[$sink getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr long_diodes
  }
}
puts "groute: $long_diodes diodes at the gate inputs of $long_nets nets that span over $span_limit um"

join_regions
detailed_placement -max_displacement {1000 200}
global_connect

# Signals route on Metal2 to TopMetal1. The partitions' abstracts obstruct every one of these layers, so the
# router has no track over a partition and top nets stay in the trunks, the spine and the port rows.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The adjustments hold only where the top has tracks: in the trunks, the spine and the port rows. A spine of
# 323 um has 769 tracks on each of Metal3 and Metal5 for the about 890 nets that cross it beside the trunks,
# so with 0.3 and 0.15 these take 75% of the tracks left. A trunk of 300 um has 625 tracks on each of Metal2
# and Metal4 for the about 760 nets that cross it beside the partitions' port fields, 72% of what is left
# with 0.2 and 0.1.
set adjustments {Metal2 0.2 Metal3 0.3 Metal4 0.1 Metal5 0.15 TopMetal1 0.1}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRT writes its list of overflowing gcells only when there are some, so an old one is removed first.
set overflow_file $report_dir/6_groute_overflow_gcells.rpt
file delete -force $overflow_file

# The tree's wide root nets crowd the centre, where the trunks meet the spine. With them the router ran 100
# extra iterations and dropped their rule itself, so they route at the default width.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# Fifty extra iterations took the overflow only from 122 to 68, in the centre, at the west pins and where the
# north lanes enter, so the router stops after ten and detailed routing, which must end clean, takes the rest.
global_route -congestion_iterations 10 -congestion_report_file $overflow_file -allow_congestion -verbose

# Repair after global routing is left out: setup met after the tree but for the scan outputs, and each
# incremental route ran the full extra iterations again. Hold was repaired after the tree with the fast
# corner alone, which a session with both corners misjudges.
set placed_cells [llength [$block getInsts]]

# Antennas are repaired after detailed routing: repair_antennas on these global routes ended the session
# without a message while it rerouted the nets of its 184 diodes, and on a later build it found 477
# violations, inserted 195 diodes and was still rerouting their 1,288 nets after 25 minutes.
global_connect
check_placement -verbose
puts "groute: [llength [$block getInsts]] cells after repair, $placed_cells before"
write_db $result_dir/6_groute.odb

# gcell table for the congestion and density maps
# Capacity is every track of a gcell less the adjustment's reserve, and usage counts that reserve as used,
# so both are given net of it and a gcell overflows above 1.
set routing_layers [dict keys $adjustments]
set gcells [$block getGCellGrid]
set die [$block getDieArea]
set grid_x [concat [$gcells getGridX] [$die xMax]]
set grid_y [concat [$gcells getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set gcell_rows [expr {[llength $grid_y] - 1}]

proc gcell_span {low high grid} {
  set first [expr {max(0, [lsearch -sorted -integer -bisect $grid $low])}]
  set last [expr {min([llength $grid] - 2, [lsearch -sorted -integer -bisect $grid [expr {$high - 1}]])}]
  return [list $first $last]
}

proc add_overlap {table_name box grid_x grid_y} {
  upvar $table_name table
  lassign $box x0 y0 x1 y1
  lassign [gcell_span $x0 $x1 $grid_x] i0 i1
  lassign [gcell_span $y0 $y1 $grid_y] j0 j1
  for {set i $i0} {$i <= $i1} {incr i} {
    set width [expr {min($x1, [lindex $grid_x [expr {$i + 1}]]) - max($x0, [lindex $grid_x $i])}]
    for {set j $j0} {$j <= $j1} {incr j} {
      set height [expr {min($y1, [lindex $grid_y [expr {$j + 1}]]) - max($y0, [lindex $grid_y $j])}]
      if {$width > 0 && $height > 0} {
        if {![info exists table($i,$j)]} {
          set table($i,$j) 0.0
        }
        set table($i,$j) [expr {$table($i,$j) + double($width) * $height}]
      }
    }
  }
}

array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_overlap row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $grid_x $grid_y
}
array set cell_area {}
array set macro_area {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    add_overlap macro_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $grid_x $grid_y
  } elseif {![[$inst getMaster] isFiller]} {
    add_overlap cell_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $grid_x $grid_y
  }
}

# Overflow is also counted by area: over a partition, in the trunks, in the spine and in the port rows.
set trunk_x0 [[[$block findInst u_part0] getBBox] xMax]
set trunk_x1 [[[$block findInst u_part1] getBBox] xMin]
set spine_y0 [[[$block findInst u_part2] getBBox] yMax]
set spine_y1 [[[$block findInst u_part0] getBBox] yMin]
set port_y0 [[[$block findInst u_part2] getBBox] yMin]
set port_y1 [[[$block findInst u_part0] getBBox] yMax]
proc gcell_area_name {x y} {
  upvar trunk_x0 trunk_x0 trunk_x1 trunk_x1 spine_y0 spine_y0 spine_y1 spine_y1 port_y0 port_y0 port_y1 port_y1
  if {$y < $port_y0 || $y >= $port_y1} {
    return ports
  } elseif {$y >= $spine_y0 && $y < $spine_y1} {
    return spine
  } elseif {$x >= $trunk_x0 && $x < $trunk_x1} {
    return trunks
  }
  return partitions
}

set table [open $report_dir/6_groute_gcells.tsv w]
puts $table [join [concat {x0 y0 x1 y1 row_area cell_area macro_area} \
  [lmap layer $routing_layers {string cat "${layer}_capacity\t${layer}_usage"}]] "\t"]
set area_unit [expr {double($dbu) * $dbu}]
set area_names {partitions trunks spine ports}
foreach layer $routing_layers {
  set overflow($layer) 0
  set worst($layer) 0
  set capacity_sum($layer) 0
  set usage_sum($layer) 0
  foreach name $area_names {
    set area_overflow($layer,$name) 0
  }
}
for {set i 0} {$i < $columns} {incr i} {
  set cx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
  for {set j 0} {$j < $gcell_rows} {incr j} {
    set cy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    set area_name [gcell_area_name $cx $cy]
    set line [list \
      [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_y $j] / double($dbu)}] \
      [expr {[lindex $grid_x [expr {$i + 1}]] / double($dbu)}] [expr {[lindex $grid_y [expr {$j + 1}]] / double($dbu)}]]
    foreach name {row_area cell_area macro_area} {
      set area [expr {[info exists ${name}($i,$j)] ? [set ${name}($i,$j)] / $area_unit : 0.0}]
      lappend line [format %.2f $area]
    }
    foreach layer $routing_layers {
      set tech_layer [$tech findLayer $layer]
      set tracks [expr {int([$gcells getCapacity $tech_layer $i $j])}]
      set capacity [expr {int(floor($tracks * (1.0 - [dict get $adjustments $layer]) + 1e-6))}]
      set used [expr {max(0, int([$gcells getUsage $tech_layer $i $j]) - ($tracks - $capacity))}]
      lappend line $capacity $used
      incr capacity_sum($layer) $capacity
      incr usage_sum($layer) $used
      if {$used > $capacity} {
        incr overflow($layer) [expr {$used - $capacity}]
        incr area_overflow($layer,$area_name) [expr {$used - $capacity}]
        set worst($layer) [expr {max($worst($layer), $used - $capacity)}]
      }
    }
    puts $table [join $line "\t"]
  }
}
close $table

# overflow by layer and area
set summary [open $report_dir/6_groute_overflow.rpt w]
puts $summary [format "%-10s %10s %10s %10s %8s %10s %8s %8s %8s" layer capacity usage overflow max \
  partitions trunks spine ports]
set total_overflow 0
foreach layer $routing_layers {
  puts $summary [format "%-10s %10d %10d %10d %8d %10d %8d %8d %8d" $layer $capacity_sum($layer) \
    $usage_sum($layer) $overflow($layer) $worst($layer) {*}[lmap name $area_names {set area_overflow($layer,$name)}]]
  incr total_overflow $overflow($layer)
}
puts $summary "total overflow $total_overflow"
close $summary
puts [exec cat $report_dir/6_groute_overflow.rpt]

# timing on global-route parasitics; setup binds at the slow corner and hold at the fast one
estimate_parasitics -global_routing
set timing [open $report_dir/6_groute_timing.rpt w]
puts $timing [format "setup slow  wns %.3f  tns %.3f" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
puts $timing [format "hold fast   wns %.3f  tns %.3f" \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
close $timing
puts [exec cat $report_dir/6_groute_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  >> $report_dir/6_groute_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report_dir/6_groute_timing.rpt

if {$total_overflow > 0} {
  puts "groute: $total_overflow gcell overflows remain for detailed routing"
}
