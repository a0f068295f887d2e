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
