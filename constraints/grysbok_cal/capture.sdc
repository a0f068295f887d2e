set mode capture
source constraints/grysbok_cal/clocks.sdc

# scan capture: every flop on clk_core, resets bypassed to their pins
set_case_analysis 1 [get_ports test_mode]
# the tester holds the reset pins inactive through capture
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n trst_n}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc

# scan_en is timed as data. The tester changes it only while it holds clk_core, within 2.0 ns after the time
# of a rising edge that it leaves out, so the change meets the next edge for setup. Its hold check at the
# rising-edge flops and gates moves back to the edge one period before the change, the last one that came.
set_multicycle_path -hold 1 -from [get_ports scan_en] -rise_to [all_clocks]
