# drive and load at the block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival $ring_clock]
set tap_outside [at_mean_arrival $tap_clock]

proc block_inputs {ports outside latest} {
  set_input_delay {*}$outside -max $latest $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

proc block_outputs {ports outside latest} {
  set_output_delay {*}$outside -max $latest $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# filterbank vectors
block_inputs [get_ports {vec_data[*] vec_valid vec_sof}] $core_outside 4.3

# beam bus
block_inputs [get_ports {beam_in_data[*] beam_in_valid}] $core_outside 3.9
block_outputs [get_ports {beam_out_data[*] beam_out_valid}] $core_outside 3.5

# weight port
block_outputs [get_ports {wt_valid wt_data[*] wt_tag[*]}] $core_outside 3.5
block_inputs [get_ports wt_ready] $core_outside 3.5

# ring
set ring_latest [expr {0.45 * $ring_period}]
block_inputs [get_ports {ring_in_data[*] ring_in_valid}] $ring_outside $ring_latest
block_outputs [get_ports {ring_out_data[*] ring_out_valid}] $ring_outside $ring_latest

# test access port
set tap_latest [expr {0.45 * $tap_period}]
block_inputs [get_ports {tms tdi}] $tap_outside $tap_latest
if {$mode in {shift capture}} {
  # On the tester tdo is strobed half a test-clock period after the falling edge that launches it.
  block_outputs [get_ports {tdo tdo_oe}] [concat $tap_outside -clock_fall] $tap_latest
} else {
  block_outputs [get_ports {tdo tdo_oe}] $tap_outside $tap_latest
}

# Scan ports are driven and strobed only while the chains shift. In shift (and in the flow's constraints,
# whose repair serves the shift paths too) they count from the clocks of the chains' ends: a chain starts in
# the top group and ends in a segment of one partition, whose four chains leave on scan_out[4k] to
# scan_out[4k+3]. (The budgets counted from the shift clock generator's own flops on clk_core in the first
# whole run, some 6 ns ahead of the chains' ends.)
if {$mode in {shift flow}} {
  block_inputs [get_ports {scan_en scan_in[*]}] $core_outside 2.0
  foreach k {0 1 2 3} {
    if {$mode eq "shift"} {
      set part_clock clk_shift_p$k
    } else {
      set part_clock clk_gate_p$k
    }
    set first [expr {4 * $k}]
    block_outputs [get_ports [list "scan_out\[$first\]" "scan_out\[[expr {$first + 1}]\]" \
      "scan_out\[[expr {$first + 2}]\]" "scan_out\[[expr {$first + 3}]\]"]] [at_mean_arrival $part_clock] 2.0
  }
} else {
  # In the other modes scan_en is held at 0, the tester neither drives scan_in nor strobes scan_out, and
  # the ports stand still, like the reset pins: each path from or to them is bounded to one core period
  # and has no hold check. With the shift budgets here, func read -1.549 ns from scan_in into the scan
  # inputs of ring and TAP flops and -1.119 ns to scan_out (runs/top_closure_2), paths that only shift uses.
  block_inputs [get_ports scan_en] $core_outside 2.0
  set_max_delay 8.68 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 8.68 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
