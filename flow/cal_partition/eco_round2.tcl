source flow/scripts/kit.tcl
source flow/cal_partition/partition.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/9_eco.odb constraints/cal_partition/flow.sdc 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $repair_dont_use

# Nets from the channel between the SRAM rows to the solver and the register block cross the upper row, and
# their routes go round it while the first round's repair saw the Steiner estimate over it. This round works
# on the first round's extracted parasitics only.
read_corners $result_dir/9_eco_after
timing_summary $report_dir/9_eco_round2_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $report_dir/9_eco_round2_before.rpt

# {pin ratio ...} of the pins whose slew or capacitance reaches the fraction of its limit at slow
proc loaded_pins {check fraction} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 1000 -scenes slow -no_line_splits -digits 4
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

# {instance ratio ...} of the cells that drive those pins, clock nets and ports aside
proc loaded_drivers {fraction} {
  set drivers {}
  foreach check {max_slew max_capacitance} {
    foreach {name ratio} [loaded_pins $check $fraction] {
      set net [get_nets -of_objects [get_pins $name]]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set instance [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $instance] || [dict get $drivers $instance] < $ratio} {
        dict set drivers $instance $ratio
      }
    }
  }
  return $drivers
}

remove_fillers
set before [net_signatures]
global_route -start_incremental

# drivers sized up in steps of twice the drive
set sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [loaded_drivers 0.85]
  if {[dict size $drivers] == 0} break
  dict for {instance ratio} $drivers {
    set master [get_property [get_cells $instance] ref_name]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} continue
    set larger $family[expr {2 * $drive}]
    if {[llength [get_lib_cells -quiet $larger]] == 0 || $larger in $repair_dont_use} {
      puts "eco: $instance ($master) at [format %.2f $ratio] of its limit has no larger size"
      continue
    }
    replace_cell $instance $larger
    incr sized
    puts "eco: $instance $master -> $larger at [format %.2f $ratio] of its limit"
  }
}

# Registers hung on a tree net that crosses the upper SRAM row get the slew of its whole route. Each group of
# such registers gets a buffer of the tree's own cell beside it. The limit of 150 ps is at typical, and slow
# reads about 1.35 times typical here, so registers over 0.16 ns at slow are split off.
set slow_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.16} {
    dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# {{x y pin ...} ...}: pins within the distance (um) of a group's first pin join that group
proc nearby_groups {pins distance} {
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $distance} {
        lset groups $i [concat [lindex $groups $i] [list $x $y $pin]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $pin]
    }
  }
  return $groups
}

set split 0
set split_pins {}
dict for {net pins} $slow_clocks {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set buffer [get_property [get_cells -of_objects $driver] ref_name]
  foreach group [nearby_groups $pins 200] {
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach {x y pin} $group {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend loads $pin
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    incr split
    set inserted [insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_split_ -net_name clknet_split_]
    lappend split_pins {*}$loads
    set output [get_pins -of_objects $inserted -filter "direction == output"]
    [sta::sta_to_db_net [get_nets -of_objects $output]] setSigType CLOCK
    puts "eco: [llength $loads] registers of $net behind [get_full_name $inserted] at\
      ([format %.1f $x], [format %.1f $y])"
  }
}
report_check_types -max_slew -max_capacitance -violators -scenes slow > $report_dir/9_eco_round2_edited.rpt

# hold at the split registers
# This session's parasitics lack the wire to each new buffer's input, and extraction put the split registers'
# clock up to 0.21 ns later than estimated here. Their hold is repaired with 0.2 ns more uncertainty.
estimate_parasitics -placement
read_corners $result_dir/9_eco_after
set_clock_uncertainty -hold 0.25 $split_pins
repair_timing -hold -hold_margin 0.05
timing_summary $report_dir/9_eco_round2_edited_timing.rpt

# legalisation of the new and resized cells
join_unit_regions
detailed_placement -incremental
check_placement -verbose
destroy_changed_wires $before
global_route -end_incremental
global_connect

# routing of the touched nets, then filler and antennas as in the first round
detailed_route -output_drc $report_dir/9_eco_round2_drc.rpt -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/9_eco_round2_antenna.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas -ratio_margin 10
  join_unit_regions
  detailed_placement -incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/9_eco_round2_drc.rpt -verbose 1
  incr antenna_rounds
}
write_db $result_dir/9_eco_round2.odb

set violations [count_route_violations $report_dir/9_eco_round2_drc.rpt]
puts "eco: $sized drivers sized, $split clock buffers added, $violations routing violations after $antenna_rounds\
  antenna rounds"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}
