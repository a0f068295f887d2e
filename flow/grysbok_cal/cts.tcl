source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
source flow/scripts/clock_tree.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $repair_dont_use

# In test_mode the ring and TAP flops take the top group's clock through their muxes. As sinks of that
# tree the muxes' test inputs arrive with its registers, and the flops behind them follow 2.8 ns later in
# shift (runs/top_closure), so the test inputs are taken off before the tree is built and tapped at
# its root, behind a buffer beside the shift gate that drives the wire to the muxes.
set test_inputs {}
foreach mux {u_tck_clock_mux/u_mux u_ring_clock_mux/u_mux} {
  set iterm [[$block findInst $mux] findITerm A1]
  lappend test_inputs [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# clock trees: the core tree through the five shift gates, and the ring and TCK trees through their muxes
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets
split_clock_loads 8

# The tree builder clones a clock gate whose registers lie in distant clusters. It cloned the top group's
# shift gate twice on one build and hung 791 registers at the ends of the spine on the clones, off the
# generated clock and about 3 ns ahead of the rest, which took 4,001 hold buffers at the ports. Each clone's
# tree is hung back on the gate's own output and removed, and its tree is delayed below to match.
set clone_roots {}
foreach inst [$block getInsts] {
  if {![string match clone* [$inst getName]] || ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  regsub {^clone_[0-9]+_} [$inst getName] {} original_name
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "cts: no gate $original_name for its clone [$inst getName]"
  }
  set clone_net [[$inst findITerm GCLK] getNet]
  set original_net [[$original findITerm GCLK] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $original_net
    lappend clone_roots [list [$iterm getInst] [$iterm getMTerm]]
  }
  puts "cts: clone [$inst getName] removed, its tree hung on $original_name"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
}

# The tree builder's tree on clk_core, from the port to the five shift gates and the five phase flops, was
# built for the clones at the two ends of the spine: seven levels over 3.3 mm of average wire, and its latency
# balancing put 30 more buffers ahead of the top group's gate. The top group's registers came 7.75 ns after
# the port at the slow corner (4.46 ns before the clones), and each partition then needed 28 delay buffers
# after its gate to match (runs/top_closure). Every sink of clk_core lies in the centre, so the tree on
# clk_core is replaced by one straight chain of buffers from the port, and two leaf buffers: one for the
# gates and one for the phase flops, which make the gates' enables.
proc rebuild_core_clock {port_name step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port_name] getNet]
  set buffers {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
        # a dummy load of the tree builder
        lappend buffers $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  set gates [lmap iterm $sinks {
    if {![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  set flops [lmap iterm $sinks {
    if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $gates] != 5 || [llength $flops] != 5 || [llength $sinks] != 10} {
    error "cts: expected five gates and five phase flops on $port_name, found [llength $sinks] sinks"
  }
  foreach inst $buffers {
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  set box [[lindex [$block findBTerm $port_name] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set points [lmap iterm $sinks {lrange [[$iterm getInst] getLocation] 0 1}]
  set x1 [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / 10.0)}]
  set y1 [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / 10.0)}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($step_um * $dbu))))}]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set net $root
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {($k + 1) / double($count)}]
    set buffer [odb::dbInst_create $block $master "clkbuf_core_$k"]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_core_$k"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach {name group} [list gates $gates flops $flops] {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_core_$name"]
    set gx [expr {round([tcl::mathop::+ {*}[lmap i $group {lindex [[$i getInst] getLocation] 0}]] / 5.0)}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap i $group {lindex [[$i getInst] getLocation] 1}]] / 5.0)}]
    $leaf setLocation $gx $gy
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block "clknet_core_$name"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $group {
      $iterm connect $leaf_net
    }
  }
  puts [format "cts: tree on %s replaced: %d buffers removed, a chain of %d over %.0f um and two leaf buffers" \
    $port_name [llength $buffers] $count [expr {$length / double($dbu)}]]
}
rebuild_core_clock clk_core 200.0

# the test inputs at the root
foreach input $test_inputs {
  lassign $input iterm net
  $iterm connect $net
}
set root [lindex [lindex $test_inputs 0] 1]
lassign [[[$root getFirstOutput] getInst] getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$root getName]] \
  -load_pins [get_pins {u_tck_clock_mux/u_mux/A1 u_ring_clock_mux/u_mux/A1}] -buffer_name clktap_test \
  -net_name clktap_test_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
join_regions
detailed_placement -max_displacement {1000 200}
global_connect
check_clock_fanout 8

# The partitions' registers sit the views' clock latency behind their clk pins (the mean of the views'
# shortest and longest clock tree path), and the top's registers must see the same edge on every port path
# between the two. A buffer chain after a shift gate delays the earlier side: the top's tree when every
# partition is later, else each partition that is earlier than the top. The chains go after the gates,
# because ahead of a gate its enable would need as much hold delay.
proc view_clock_latency {lib_file} {
  set text [read [set file [open $lib_file]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "cts: no $kind in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-9}]
}

proc pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [dict get $arrivals $clock $corner]
}

# seconds by which partition k's registers follow the top's
proc partition_offset {k corner} {
  set latency [dict get $::view_latency $corner]
  return [expr {[pin_arrival u_part$k/clk clk_gate_p$k $corner] + $latency \
    - [mean_clock_arrival clk_gate_top $corner] * 1e-9}]
}

# one more buffer at the head of the chain after a gate's output
proc lengthen_chain {gate name index} {
  set output [[[ord::get_db_block] findInst $gate] findITerm GCLK]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$output getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$output getNet] getName]] -buffer_name ${name}_$index \
    -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  estimate_parasitics -placement
}

# Lengthens a chain until offset_command, which falls as the chain grows, is nearest zero. The first
# buffer can shorten the path, since it drives the gate's long wire harder than the gate does, so the step
# is taken from the last buffer that added delay, and an estimate of the rest goes in at once.
proc balance_chain {gate name offset_command} {
  set count 0
  set step 0.0
  set offset [{*}$offset_command]
  while {$offset > $step / 2.0} {
    lengthen_chain $gate $name $count
    incr count
    set next [{*}$offset_command]
    if {$offset - $next > 0.0} {
      set step [expr {$offset - $next}]
    }
    if {$step > 0.0 && $next > 2.0 * $step} {
      for {set extra [expr {int($next / $step) - 1}]} {$extra > 0} {incr extra -1} {
        lengthen_chain $gate $name $count
        incr count
      }
      set next [{*}$offset_command]
    }
    set offset $next
    if {$count > 100} {
      error "cts: the chain after $gate does not converge"
    }
  }
  return $count
}

proc least_partition_offset {corner} {
  return [tcl::mathfunc::min {*}[lmap k {0 1 2 3} {partition_offset $k $corner}]]
}

proc report_offsets {} {
  foreach corner {slow fast} {
    puts [format "cts: partitions' registers after the top's at the %s corner: %s ns" $corner \
      [join [lmap k {0 1 2 3} {format %.3f [expr {[partition_offset $k $corner] * 1e9}]}] {, }]]
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set view_dir $result_dir/views
set view_latency [dict create \
  slow [view_clock_latency $view_dir/cal_partition_slow.lib] fast [view_clock_latency $view_dir/cal_partition_fast.lib]]

# the trees of removed gate clones, each delayed to the mean arrival of the top group's registers
proc subtree_arrival {root_inst} {
  set sum 0.0
  set count 0
  set pending [list [[$root_inst findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set name [string map {[ \\[ ] \\]} [string map {\\ ""} "[$inst getName]/CLK"]]
        set sum [expr {$sum + [pin_arrival $name clk_gate_top slow]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "cts: no registers below [$root_inst getName]"
  }
  return [expr {$sum / $count}]
}
foreach root $clone_roots {
  lassign $root inst mterm
  set pin_name [string map {\\ ""} "[$inst getName]/[$mterm getName]"]
  set count 0
  set offset [expr {[mean_clock_arrival clk_gate_top slow] * 1e-9 - [subtree_arrival $inst]}]
  puts [format "cts: tree below %s %.3f ns ahead of the top group's registers" [$inst getName] [expr {$offset * 1e9}]]
  set step 0.0
  while {$offset > $step / 2.0} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
      -buffer_name clkdelay_clone_${count}_[string map {/ _} [$inst getName]] -net_name clkdelay_clone_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    incr count
    set next [expr {[mean_clock_arrival clk_gate_top slow] * 1e-9 - [subtree_arrival $inst]}]
    if {$offset - $next > 0.0} {
      set step [expr {$offset - $next}]
    }
    set offset $next
    if {$count > 60} {
      error "cts: the chain ahead of [$inst getName] does not converge"
    }
  }
  puts [format "cts: %d delay buffers ahead of %s, offset now %.3f ns" $count [$inst getName] [expr {$offset * 1e9}]]
}

# The clones' trees hang on the gate's own net, whose wire then runs from the centre to both ends of the
# spine: 4.15 ns of slew at the clones' delay buffers and 661 fF on the gate's output after extraction
# (runs/top_closure_2). Long clock wires get repeaters here.
repair_clock_nets -max_wire_length 800
estimate_parasitics -placement

# Port registers within the skew limit. The top group's registers spread over 0.87 ns at the slow corner on
# the routed top of runs/top_closure_2: 534 of its 1,316 port registers lay over 0.5 ns from the mean, and the
# same spread broke hold at the slow corner from the partitions' outputs into the weight merge. Each leaf
# buffer whose registers come early against the group's mean gets delay buffers ahead of it; late leaves are
# left, and the mean rises towards them as the early ones are delayed.
proc top_tree_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[[$block findInst u_shift_clock/u_gate_top/u_gate] findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops [string map {[ \\[ ] \\]} [string map {\\ ""} "[$inst getName]/CLK"]]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $flops] > 0 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] $flops]
    }
  }
  return $leaves
}

proc balance_top_leaves {threshold step round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [expr {[mean_clock_arrival clk_gate_top slow] * 1e-9}]
  set inserted 0
  set delayed 0
  set worst 0.0
  set plan {}
  foreach leaf [top_tree_leaves] {
    lassign $leaf inst flops
    set sum 0.0
    foreach pin $flops {
      set sum [expr {$sum + [pin_arrival $pin clk_gate_top slow]}]
    }
    set offset [expr {$mean - $sum / [llength $flops]}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $threshold} {
      lappend plan [list $inst [expr {int(round($offset / $step))}]]
    }
  }
  foreach entry $plan {
    lassign $entry inst count
    if {$count < 1} continue
    set pin_name [string map {\\ ""} "[$inst getName]/A"]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_pins $pin_name]] \
        -load_pins [get_pins $pin_name] -buffer_name clkdelay_leaf_${round}_$inserted -net_name clkdelay_leaf_net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr inserted
    }
    incr delayed
  }
  estimate_parasitics -placement
  puts [format "cts: round %d, leaves up to %.3f ns ahead of the top group's mean; %d leaves delayed by %d buffers" \
    $round [expr {$worst * 1e9}] $delayed $inserted]
}

# the spread of the top group's registers around their mean at the slow corner
proc report_top_spread {} {
  set mean [expr {[mean_clock_arrival clk_gate_top slow] * 1e-9}]
  set low 0.0
  set high 0.0
  foreach leaf [top_tree_leaves] {
    foreach pin [lindex $leaf 1] {
      set offset [expr {[pin_arrival $pin clk_gate_top slow] - $mean}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  puts [format "cts: top group's registers from %.3f to %+.3f ns about their mean of %.3f ns at the slow corner" \
    [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}]]
}

report_top_spread
# one sg13g2_buf_2 driving the next at the leaf's place adds about 0.1 ns at the slow corner
foreach round {1 2 3} {
  balance_top_leaves 0.15e-9 0.1e-9 $round
}
report_top_spread

report_offsets
set chains [dict create top [balance_chain u_shift_clock/u_gate_top/u_gate clkdelay_top {least_partition_offset slow}]]
foreach k {0 1 2 3} {
  dict set chains p$k [balance_chain u_shift_clock/u_gate_p$k/u_gate clkdelay_p$k \
    [list apply {{k} {expr {-[partition_offset $k slow]}}} $k]]
}
puts "cts: delay buffers after the shift gates: $chains"
report_offsets

join_regions
detailed_placement -max_displacement {1000 200}
global_connect

# timing repair on the built tree, with the port budgets taken from the registers' mean arrival
estimate_parasitics -placement
read_sdc constraints/grysbok_cal/flow.sdc
# Repair keeps a fifth of each slew and capacitance limit in hand: after extraction the weight merge's
# registers drove up to 392 fF against Liberty's 300 and 48 pins were over at the slow corner, nets that
# the scaled placement estimate had put under the limit (runs/top_closure_2).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
join_regions
detailed_placement -max_displacement {1000 200}
optimize_mirroring
global_connect
check_placement -verbose
write_db $result_dir/5_1_tree.odb

# report
estimate_parasitics -placement
set timing [open $report_dir/5_cts_timing.rpt w]
foreach {scene side} {slow max slow min} {
  puts $timing [format "%-5s %-4s wns %.3f  tns %.3f" $scene $side \
    [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
}
foreach corner {slow fast} {
  puts $timing [format "%-5s mean clock arrival: top %.3f ns, partition pins %s ns" $corner \
    [mean_clock_arrival clk_gate_top $corner] \
    [join [lmap k {0 1 2 3} {format %.3f [expr {[pin_arrival u_part$k/clk clk_gate_p$k $corner] * 1e9}]}] {, }]]
}
puts $timing [format "view clock latency: slow %.3f ns, fast %.3f ns" \
  [expr {[dict get $view_latency slow] * 1e9}] [expr {[dict get $view_latency fast] * 1e9}]]
foreach corner {slow fast} {
  puts $timing [format "partitions' registers after the top's at the %s corner: %s ns" $corner \
    [join [lmap k {0 1 2 3} {format %.3f [expr {[partition_offset $k $corner] * 1e9}]}] {, }]]
}
close $timing
puts [exec cat $report_dir/5_cts_timing.rpt]
report_clock_skew >> $report_dir/5_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/5_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $report_dir/5_cts_timing.rpt
