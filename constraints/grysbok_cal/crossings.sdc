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
