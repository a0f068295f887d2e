# Implementation constraints: functional timing with test_mode and scan_en left free, so that
# placement and repair also see the scan and test paths that the capture and shift modes time.
set clock_period 8.68
set clock_high 4.34
source constraints/cal_partition/clock.sdc
source constraints/common/derates.sdc

set input_latest 2.8
set output_latest 3.0
source constraints/cal_partition/ports.sdc
