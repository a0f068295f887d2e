set clock_period 8.68
set clock_high 4.34
source constraints/cal_partition/clock.sdc

# scan capture: clock gates forced on, reset bypassed to its pin, flops take their functional data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common/derates.sdc

set input_latest 2.8
set output_latest 3.0
source constraints/cal_partition/ports.sdc
