source flow/grysbok_cal/top.tcl
source flow/grysbok_cal/regions.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports

# In test_mode the ring and TAP flops take the top group's clock through their muxes, which sit at the head
# of their own short trees, and in the first whole run the TAP's tdo flop broke the port skew limit
# (runs/top_final). The arrivals are measured here under the shift constraints, where the muxes pass the
# top group's clock. The muxes' test inputs are tapped at the root of the top group's tree (cts.tcl), so
# the flops behind them come early, and a buffer chain ahead of the test inputs delays both.
dict unset corner_libs fast
read_kit_libraries
read_db $result_dir/5_1_tree.odb
set clock_tree_built 1
source $platform_dir/setRC.tcl
scale_signal_rc $estimate_rc_scale
read_sdc constraints/grysbok_cal/shift.sdc
set_dont_use $repair_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops below each mux, through the tree's buffers and inverters
set test_muxes {u_tck_clock_mux/u_mux u_ring_clock_mux/u_mux}
set mux_flops {}
set flops_of [dict create]
foreach mux $test_muxes {
  set first [llength $mux_flops]
  set pending [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        lappend mux_flops "[$inst getName]/CLK"
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
          }
        }
      }
    }
  }
  dict set flops_of $mux [lrange $mux_flops $first end]
}
if {[llength $mux_flops] == 0} {
  error "test clocks: no flops found below the test clock muxes"
}

# mean latency of the mux flops and of every register of the top group, in seconds
proc mux_flop_latency {} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $::mux_flops {
    set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk_shift_top slow]} {
      error "test clocks: $name has no clk_shift_top arrival"
    }
    set sum [expr {$sum + [dict get $arrivals clk_shift_top slow]}]
    incr count
  }
  return [expr {$sum / $count}]
}
proc test_offset {} {
  return [expr {[mean_clock_arrival clk_shift_top slow] * 1e-9 - [mux_flop_latency]}]
}

proc lengthen_test_chain {index} {
  set loads [lmap mux $::test_muxes {format %s/A1 $mux}]
  set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
  lassign [[[ord::get_db_block] findInst [lindex $::test_muxes 0]] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins [get_pins $loads] -buffer_name clkdelay_test_$index \
    -net_name clkdelay_test_net -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  estimate_parasitics -placement
}

set count 0
set step 0.0
set offset [test_offset]
puts [format "test clocks: %d flops below the muxes, %.3f ns ahead of the top group's registers in shift" \
  [llength $mux_flops] [expr {$offset * 1e9}]]
while {$offset > $step / 2.0} {
  lengthen_test_chain $count
  incr count
  set next [test_offset]
  if {$offset - $next > 0.0} {
    set step [expr {$offset - $next}]
  }
  set offset $next
  if {$count > 60} {
    error "test clocks: the chain ahead of the muxes' test inputs does not converge"
  }
}
puts [format "test clocks: %d delay buffers ahead of the muxes' test inputs, offset now %.3f ns" \
  $count [expr {$offset * 1e9}]]
foreach mux $test_muxes {
  set ::mux_flops [dict get $flops_of $mux]
  puts [format "test clocks: flops below %s %.3f ns ahead" $mux \
    [expr {([mean_clock_arrival clk_shift_top slow] * 1e-9 - [mux_flop_latency]) * 1e9}]]
}
set ::mux_flops [concat {*}[dict values $flops_of]]

# The chain can only delay the mux flops, and the port skew limit in capture is 0.5 ns.
if {abs($offset) > 0.25e-9} {
  error [format "test clocks: the mux flops stay %.3f ns from the top group's registers" [expr {$offset * 1e9}]]
}

join_regions
detailed_placement -max_displacement {1000 200}
global_connect
check_placement -verbose
write_db $result_dir/5_1_test.odb
