set mode capture
source constraints/grysbok_cal/clocks.sdc

# scan capture: every flop on clk_core, resets bypassed to their pins
set_case_analysis 1 [get_ports test_mode]
# flops take their functional data in capture
set_case_analysis 0 [get_ports scan_en]

# the tester holds the reset pins inactive through capture
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n trst_n}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc
