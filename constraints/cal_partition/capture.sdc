set clock_period 8.68
set clock_high 4.34
source constraints/cal_partition/clock.sdc

# scan capture: clock gates forced on, reset bypassed to its pin
set_case_analysis 1 [get_ports test_mode]

source constraints/common/derates.sdc

set input_latest 2.8
set output_latest 3.0
source constraints/cal_partition/ports.sdc

# scan_en is timed as data. The tester changes it only while it holds the clock, after the time of a rising
# edge that it leaves out, so its hold check moves back to the edge one period before, the last one that came.
set_multicycle_path -hold 1 -from [get_ports scan_en] -rise_to [get_clocks clk]
