# the partition's shift clock pulses for one test-clock period in five
set test_clock_period 8.68
set clock_period 43.40
set clock_high 4.34
source constraints/cal_partition/clock.sdc

# scan shift: test_mode and scan_en held high by the tester
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# resets are held inactive at the pins during shift
set_case_analysis 1 [get_ports rst_n]

source constraints/common/derates.sdc

# The top's group pulses one test-clock period before p0 and one after p3, so a port path between the
# partition and the top has one test-clock period, not the shift period, and gets the usual budget within it.
set input_latest [expr {$clock_period - $test_clock_period + 2.8}]
set output_latest [expr {$clock_period - $test_clock_period + 3.0}]
source constraints/cal_partition/ports.sdc
