create_clock -name clk -period $clock_period -waveform [list 0.0 $clock_high] [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
