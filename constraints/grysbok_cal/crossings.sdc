# The core, ring and TAP clocks are asynchronous. Every crossing is a toggle synchronizer whose data is held
# stable until the toggle has been seen, so each path is bounded to one core period and has no hold check.

# register bridge
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_gate_top] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_gate_top] -to [get_clocks clk_ring]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_gate_top]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_gate_top]

# memory self-test control and status
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_gate_top] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_gate_top] -to [get_clocks tck]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_gate_top]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_gate_top]

# register reads through the TAP
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks tck]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_ring]
