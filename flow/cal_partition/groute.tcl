source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/6_cts.odb constraints/cal_partition/flow.sdc 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan puts Metal1 to Metal5 tracks on the cells' 0.48 x 0.42 um grid, because the platform's
# own tracks miss it. Routing on any other grid is not a result, so their absence stops the stage.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL" || [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] != round(0.48 * $dbu)} {
    error "groute: $layer has no tracks on the cells' grid"
  }
}

# The top's wires reach each input buffer through the partition's pin, and the abstract gives the top
# no antenna data for them, so every input buffer gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    lassign [[$iterm getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
  }
}
puts "groute: $diodes port diodes"
global_connect
join_unit_regions
detailed_placement

# Capacity is cut hardest on Metal2, where the cells' pins crowd the detailed router, and least on
# Metal4 and Metal5, which carry the long wires.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRT writes its list of overflowing gcells only when there are some, so an old one is removed first.
file delete -force $report_dir/7_overflow_gcells.rpt
global_route -congestion_report_file $report_dir/7_overflow_gcells.rpt -allow_congestion -verbose

# electrical and setup repair on global-route parasitics
# The dont-use list is not kept in the database, so it is set again as in placement.
set_dont_use $repair_dont_use
set placed_cells [llength [$block getInsts]]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
join_unit_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_overflow_gcells.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.06 -allow_setup_violations
global_route -start_incremental
join_unit_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_overflow_gcells.rpt -allow_congestion

# The incremental route sends a few nets that the first pass left alone round the SRAM row, so the
# electrical repair runs once more on the final routes.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
join_unit_regions
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_overflow_gcells.rpt -allow_congestion

# Antennas are repaired after detailed routing only. On the global routes of a floorplan tried with a
# placement region, the incremental route that followed the repair's 60 diodes gave up the clock nets'
# wide rule one net at a time, four in ten minutes, and was stopped.
check_placement -verbose
puts "groute: [llength [$block getInsts]] cells after repair, $placed_cells before"
write_db $result_dir/7_groute.odb

# gcell table for the congestion and density maps
# The grid's capacity is every track of a gcell, and its usage counts the tracks that the adjustment
# reserves as used. The table gives both net of that reserve, so that usage over capacity is the share of
# the router's own tracks in use (blockages included) and a gcell overflows above 1. A few gcells at
# macro edges, and the last row or column that a layer's edges leave empty, hold less than the reserve,
# so usage is floored at 0 there.
set tech [ord::get_db_tech]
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

set table [open $report_dir/7_gcells.tsv w]
puts $table [join [concat {x0 y0 x1 y1 row_area cell_area macro_area} \
  [lmap layer $routing_layers {string cat "${layer}_capacity\t${layer}_usage"}]] "\t"]
set area_unit [expr {double($dbu) * $dbu}]
foreach layer $routing_layers {
  set overflow($layer) 0
  set worst($layer) 0
  set capacity_sum($layer) 0
  set usage_sum($layer) 0
}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $gcell_rows} {incr j} {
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
        set worst($layer) [expr {max($worst($layer), $used - $capacity)}]
      }
    }
    puts $table [join $line "\t"]
  }
}
close $table

# overflow by layer
set summary [open $report_dir/7_overflow.rpt w]
puts $summary [format "%-8s %10s %10s %12s %12s" layer capacity usage overflow max_overflow]
set total_overflow 0
foreach layer $routing_layers {
  puts $summary [format "%-8s %10d %10d %12d %12d" $layer $capacity_sum($layer) $usage_sum($layer) \
    $overflow($layer) $worst($layer)]
  incr total_overflow $overflow($layer)
}
close $summary
puts [exec cat $report_dir/7_overflow.rpt]

# timing on global-route parasitics, slow corner for setup and fast for hold, clocks still ideal
estimate_parasitics -global_routing
set timing [open $report_dir/7_timing.rpt w]
puts $timing [format "setup slow  wns %.3f  tns %.3f" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
puts $timing [format "hold fast   wns %.3f  tns %.3f" \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
puts $timing [format "hold slow   wns %.3f  tns %.3f" \
  [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min]]
close $timing
puts [exec cat $report_dir/7_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/7_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/7_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/7_timing.rpt

# accumulator read, saturating add and write
proc required {kind objects description} {
  if {[llength $objects] == 0} {
    error "groute: no $kind found for $description"
  }
  return $objects
}
set issue_registers [required cells [get_cells -hierarchical {u_correlator/s1_*}] "correlator read issue registers"]
set address_pins [required pins [get_pins -hierarchical \
  {g_acc*/u_macro/B_ADDR* g_acc*/u_macro/B_MEN g_acc*/u_macro/B_REN}] "accumulator read port"]
set read_pins [required pins [get_pins -hierarchical {g_acc*/u_macro/B_DOUT*}] "accumulator read data"]
set read_registers [required cells [get_cells -hierarchical {*u_sram/b_rdata*}] "accumulator read registers"]
set write_registers [required cells [get_cells -hierarchical {u_correlator/s4_*}] "correlator write registers"]
set write_pins [required pins [get_pins -hierarchical \
  {g_acc*/u_macro/A_DIN* g_acc*/u_macro/A_ADDR* g_acc*/u_macro/A_MEN g_acc*/u_macro/A_WEN}] "accumulator write port"]
group_path -name read_issue -from $issue_registers -to $address_pins
group_path -name sram_read -through $read_pins -to $read_registers
group_path -name saturating_add -from $read_registers -to $write_registers
group_path -name sram_write -from $write_registers -to $write_pins

set loop_groups {read_issue sram_read saturating_add sram_write}
set report $report_dir/read_add_write.rpt
set file [open $report w]
puts $file [format "%-16s %10s %s" group worst_ns "startpoint -> endpoint"]
foreach group $loop_groups {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1] 0]
  if {$path eq ""} {
    error "groute: no timed path in group $group"
  }
  puts $file [format "%-16s %10.3f %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $file ""
close $file
puts [exec cat $report]
foreach group $loop_groups {
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -scenes slow -path_group $group -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
}

if {$total_overflow > 0} {
  error "groute: $total_overflow gcell overflows remain"
}
