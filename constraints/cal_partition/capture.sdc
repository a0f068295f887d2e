set clock_period 8.68
set clock_high 4.34
source constraints/cal_partition/clock.sdc

# scan capture: clock gates forced on, reset bypassed to its pin
set_case_analysis 1 [get_ports test_mode]

source constraints/common/derates.sdc

set input_latest 2.8
set output_latest 3.0
source constraints/cal_partition/ports.sdc

# scan_en is timed as data. The tester changes it only while it holds the clock low, after the time of the
# first of two rising edges that it leaves out, so the change has two periods to the next edge and its hold
# check moves back to the last edge that came, a period before the first left out.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
