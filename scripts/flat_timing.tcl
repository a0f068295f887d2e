source flow/scripts/kit.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}

# one corner a session, so that generated clocks take no latency from another corner
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}

# both levels, the partition linked under each copy
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design grysbok_cal
foreach name $partitions {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "cal_partition" || ![get_property $inst is_hierarchical]} {
    error "flat_timing: $name is not a linked cal_partition module"
  }
}

# parasitics of the top, then of each copy of the partition
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(PART_SPEF) ne ""} {
  foreach name $partitions {
    read_spef -path $name $::env(PART_SPEF)
  }
}

# Drivers of loaded nets without parasitics. A net across a partition edge takes its two halves from two
# files and counts as partly annotated, so only drivers with no parasitics at all are counted. A net is
# followed through the hierarchy, and it is loaded when it reaches a cell input or an output port.
set unannotated {}
if {$::env(TOP_SPEF) ne "" || $::env(PART_SPEF) ne ""} {
  set listing $::env(FLAT_REPORT).annotation
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set section ""
  set listed ""
  set names 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set section [expr {$partly eq "" ? "none" : "partly"}]
      if {$section eq "none"} {
        set listed $count
      }
      continue
    }
    set name [string trim $line]
    if {$section ne "none" || $name eq ""} {
      continue
    }
    incr names
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # a port, or a name that can't be looked up, counts as loaded
      lappend unannotated $name
      continue
    }

    # The tree's dummy loads leave their outputs on no net, and the timer then gives the net as the
    # string NULL, which get_pins and get_nets reject. Such a driver has no load.
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loaded 0
    set others [$net connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      set direction [get_property $other direction]
      if {[get_property $other is_port]} {
        if {$direction ne "input"} {
          set loaded 1
        }
      } elseif {![get_property $other is_hierarchical] && $direction in {input bidirect}} {
        set loaded 1
      }
    }
    $others finish
    if {$loaded} {
      lappend unannotated $name
    }
  }
  close $stream
  if {$listed ne $names} {
    error "flat_timing: $listing names $names unannotated drivers against its header's '$listed'"
  }
}

# The mode's SDC reads the registers' mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
read_sdc constraints/grysbok_cal/$mode.sdc
set_propagated_clock [all_clocks]

# worst slack over the top's own endpoints and over each copy
proc region_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

set report [open $report_file w]
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $checks {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack_cmd $side]
  puts $report [format "SLACK %s all %.4f" $check [sta::time_sta_ui $worst]]
  set regions [dict create]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    set region [region_of $pin]
    if {![dict exists $regions $region] || $slack < [dict get $regions $region]} {
      dict set regions $region $slack
    }
  }
  foreach region [concat top $partitions] {
    if {[dict exists $regions $region]} {
      puts $report [format "SLACK %s %s %.4f" $check $region [dict get $regions $region]]
    } else {
      puts $report "SLACK $check $region none"
    }
  }
}
puts $report "ENDPOINTS [llength [sta::endpoints]]"
puts $report "UNANNOTATED [llength $unannotated] [lindex $unannotated 0]"
close $report

# the worst paths, for the record
set paths $::env(FLAT_REPORT).paths
file delete $paths
foreach side $checks {
  report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
