set mode func
source constraints/grysbok_cal/clocks.sdc

# functional mode, with scan and test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc
source constraints/grysbok_cal/crossings.sdc
source constraints/grysbok_cal/resets.sdc
