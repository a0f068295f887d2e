set mode shift
source constraints/grysbok_cal/clocks.sdc

# scan shift through the five shift clock groups
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the tester holds the reset pins inactive through shift
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n trst_n}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc
