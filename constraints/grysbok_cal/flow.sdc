# Implementation constraints: functional timing with scan_en left free, so that placement and repair
# also see the scan paths that the shift and capture modes time.
set mode flow
source constraints/grysbok_cal/clocks.sdc

# test_mode is held low, because the ring and TAP clock muxes would otherwise carry two clocks into one tree
set_case_analysis 0 [get_ports test_mode]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc
source constraints/grysbok_cal/crossings.sdc
source constraints/grysbok_cal/resets.sdc

# scan_en changes only while the tester holds clk_core, which the capture mode describes. Its paths are timed
# and repaired there, and here the net is only buffered for slew and load.
set_false_path -from [get_ports scan_en]

# Chains pass through the ring and TAP flops, which shift on the top's shift clock through their muxes.
# With test_mode low they sit on their own clocks, so the scan links into them cross clocks here and are
# bounded to one core period, as the other crossings are; the links out of them follow below.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_ring tck}]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_ring tck}]

# The links out of the ring and TAP flops into the partitions pass the link gates g_scan_link, which scan_en
# closes in every sign-off mode but shift, where test_mode puts these flops on the shift clock. Here they
# cross clocks and are bounded the same way.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks {clk_ring tck}] \
  -to [get_clocks {clk_gate_p0 clk_gate_p1 clk_gate_p2 clk_gate_p3}]
set_false_path -hold -from [get_clocks {clk_ring tck}] -to [get_clocks {clk_gate_p0 clk_gate_p1 clk_gate_p2 clk_gate_p3}]
