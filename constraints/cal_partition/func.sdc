set clock_period 8.68
set clock_high 4.34
source constraints/cal_partition/clock.sdc

# functional mode: scan and clock-gate test enables held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common/derates.sdc

# every port is registered beside its pin on both sides of the edge
set input_latest 2.8
set output_latest 3.0
source constraints/cal_partition/ports.sdc
