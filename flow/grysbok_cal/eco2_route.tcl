# Top ECO, second round, last session: only the cells that the round sized or added move, and only the nets
# whose pins changed or moved are routed again; every other wire of the first round's route stays. The
# detailed router works from the guides that the first round's route saved: a changed net keeps its own, and
# a net that the round created takes those of the net at its driver's input. On the first try, the global
# router (global_route -start_incremental and -end_incremental in this session) routed nothing, and the
# router left the 9 new two-pin nets behind the added buffers unrouted, having no guide for them.
source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/eco.tcl
source flow/grysbok_cal/spine_jumpers.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_eco2_hold.odb 1
set block [ord::get_db_block]

set file [open $result_dir/7_eco2_nets.txt]
set before [read $file]
close $file

# {instance {master x y orientation}} from net signatures
proc instance_places {signatures} {
  set places {}
  dict for {name pins} $signatures {
    foreach pin $pins {
      if {[llength $pin] == 6} {
        lassign $pin inst mterm master x y orientation
        dict set places $inst [list $master $x $y $orientation]
      }
    }
  }
  return $places
}

remove_fillers
set now [net_signatures]
# only new and changed cells move in legalisation
set old_places [instance_places $before]
set new_places [instance_places $now]
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name] && [dict get $old_places $name] eq [dict get $new_places $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[dict exists $new_places $name]} {
    incr moving
  }
}
puts "eco2: [llength $locked] cells locked, $moving new or changed cells to legalise"
join_regions
detailed_placement -incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
destroy_changed_wires $before
global_connect

# a new net without guides takes the guides of the net at its driver's input
set copied 0
dict for {name pins} $now {
  if {[dict exists $before $name]} continue
  set net [$block findNet $name]
  if {[llength [$net getGuides]] > 0} continue
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getGuides]] > 0} {
          set source [$input getNet]
        }
      }
    }
  }
  if {$source eq ""} {
    puts "eco2: new net $name has no guide to take"
    continue
  }
  foreach guide [$source getGuides] {
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  incr copied
}
puts "eco2: $copied new nets took the guides of their driver's input net"

# the spine's supply jumpers, drawn before detailed routing so that the router sees them
foreach net_name {VSS VDD} {
  spine_jumpers $net_name
}

set_thread_count [ord::thread_count]
set drc_report $report_dir/7_eco2_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set violations [count_route_violations $drc_report]
if {![design_is_routed -verbose]} {
  write_db $result_dir/7_eco2_unclean.odb
  error "eco2: the design has unrouted nets"
}
if {$violations > 0} {
  write_db $result_dir/7_eco2_unclean.odb
  error "eco2: $violations routing violations remain"
}
write_db $result_dir/7_eco2.odb
set antennas [check_antennas -report_file $report_dir/7_eco2_antenna.rpt]
puts "eco2: clean route with $antennas antenna nets"
