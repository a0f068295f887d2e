# Antenna repair on the routed top, as an ECO: a diode beside each gate pin that reaches half of a rule's
# limit, and the touched nets' wires removed. The router still routes the whole top again (about an hour on
# twelve threads). Repair inside the routing session once stopped with DRT-0206, and repair_antennas on the
# global routes ended its session without a message.
source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/eco.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_route.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# {net {inst/pin ...}} of the pins whose worst ratio, over every layer and rule of the report, reaches
# $margin of its limit. The repair reroutes every net, so a pin near its limit gets a diode as well: of 29,328
# nets, 459 broke a rule in the first route and 794 reached half of one.
proc pins_near_limit {report_file margin} {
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
        error "antenna: a required ratio without its net, pin or ratio in $report_file"
      }
      if {$required > 0 && $ratio >= $margin * $required} {
        if {![dict exists $found $net] || $pin ni [dict get $found $net]} {
          dict lappend found $net $pin
        }
      }
      set ratio ""
    } elseif {$line ne "" && ![string match "Layer:*" $line]} {
      close $report
      error "antenna: unread line in $report_file: $line"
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
  error "antenna: no instance for pin $name"
}

set diodes 0
proc add_diodes {report_file round} {
  global block diode_master diodes
  set pins [pins_near_limit $report_file 0.5]
  set added 0
  dict for {net_name names} $pins {
    foreach name $names {
      set iterm [find_iterm $block $name]
      set net [$iterm getNet]
      set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
      set box [$iterm getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
      incr added
    }
  }
  puts "antenna: round $round, [dict size $pins] nets, $added diodes"
  return $added
}

# Cells already placed stay where they are; only the diodes are legalised.
proc place_diodes {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_regions
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# One round: the reroute takes about an hour, so antennas that it leaves stay for the sign-off check to
# list, and routing violations for its routing check.
set antenna_report $report_dir/7_antenna_all.rpt
set antennas [check_antennas -verbose -report_file $antenna_report]
puts "antenna: $antennas nets before repair"
remove_fillers
set before [net_signatures]
global_route -start_incremental
add_diodes $antenna_report 1
place_diodes
destroy_changed_wires $before
global_route -end_incremental -allow_congestion
global_connect
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set drc_report $report_dir/7_antenna_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
write_db $result_dir/7_antenna.odb
set violations [count_route_violations $drc_report]
set antennas [check_antennas -report_file $report_dir/7_antenna_after.rpt]
puts "antenna: $diodes diodes, $antennas antenna nets and $violations routing violations left"
if {![design_is_routed]} {
  error "antenna: the design has unrouted nets"
}
