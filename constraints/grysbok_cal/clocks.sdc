create_clock -name clk_core -period 8.68 -waveform {0.0 4.34} [get_ports clk_core]
create_clock -name clk_ring -period 40.0 -waveform {0.0 20.0} [get_ports clk_ring]
create_clock -name tck -period 50.0 -waveform {0.0 25.0} [get_ports tck]

# shift clock gates
set gate_pins [dict create \
  p0 u_shift_clock/u_gate_p0/u_gate/GCLK \
  p1 u_shift_clock/u_gate_p1/u_gate/GCLK \
  p2 u_shift_clock/u_gate_p2/u_gate/GCLK \
  p3 u_shift_clock/u_gate_p3/u_gate/GCLK \
  top u_shift_clock/u_gate_top/u_gate/GCLK]

if {$mode eq "shift"} {
  # Shift clocks on the gate outputs: each gate passes one clk_core pulse in five, p0 first and the top last.
  set gate_edges [dict create p0 {1 2 11} p1 {3 4 13} p2 {5 6 15} p3 {7 8 17} top {9 10 19}]
  dict for {group pin} $gate_pins {
    create_generated_clock -name clk_shift_$group -source [get_ports clk_core] \
      -edges [dict get $gate_edges $group] [get_pins $pin]
  }
  set core_clock clk_shift_top
  set core_period 43.40
} else {
  # Outside shift every gate passes each clk_core edge. Combinational clocks on the gate outputs keep
  # the latency on the clock arc of the gate, not through the register that drives its enable.
  dict for {group pin} $gate_pins {
    create_generated_clock -name clk_gate_$group -source [get_ports clk_core] -combinational \
      -divide_by 1 [get_pins $pin]
  }
  set core_clock clk_gate_top
  set core_period 8.68
}

# The ring and TAP flops take the top group's clock through their muxes in test_mode.
if {$mode in {shift capture}} {
  set ring_clock $core_clock
  set ring_period $core_period
  set tap_clock $core_clock
  set tap_period $core_period
} else {
  set ring_clock clk_ring
  set ring_period 40.0
  set tap_clock tck
  set tap_period 50.0
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
