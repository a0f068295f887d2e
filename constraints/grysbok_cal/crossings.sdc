# The core, ring and TAP clocks are asynchronous. Every crossing is a toggle synchronizer whose data is held
# stable until the toggle has been seen, so each direction is bounded to one core period and has no hold check.

# register bridge requests, core to ring: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_gate_top] -to [get_clocks clk_ring]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_gate_top] -to [get_clocks clk_ring]

# register bridge acknowledges, ring to core: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_gate_top]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_gate_top]

# memory self-test status, core to TAP: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_gate_top] -to [get_clocks tck]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_gate_top] -to [get_clocks tck]

# memory self-test start, TAP to core: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_gate_top]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_gate_top]

# register read data, ring to TAP: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks tck]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks tck]

# register read requests, TAP to ring: bounded to one core period
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_ring]
# no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_ring]

# Scan links from the ring and TAP flops into the partitions' segments: outside test_mode these flops run on
# their own clocks, and a partition reads its scan input only while scan_en shifts, with every group on
# clk_core. Chain stitching after placement makes these links; in the synthesised netlist the partitions'
# scan inputs come straight from the ports, so the bound is set only once one of them is on a net of no port.
set stitched 0
foreach scan_pin [get_pins {u_part*/scan_in[*]}] {
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $scan_pin]]] == 0} {
    set stitched 1
  }
}
if {$stitched} {
  # bounded to one core period, as the other crossings are
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks {clk_ring tck}] \
    -to [get_clocks {clk_gate_p0 clk_gate_p1 clk_gate_p2 clk_gate_p3}]
  # no hold check across the asynchronous boundary
  set_false_path -hold -from [get_clocks {clk_ring tck}] -to [get_clocks {clk_gate_p0 clk_gate_p1 clk_gate_p2 clk_gate_p3}]
}
