set mode capture
source constraints/grysbok_cal/clocks.sdc

# scan capture: every flop on clk_core, resets bypassed to their pins
set_case_analysis 1 [get_ports test_mode]
# the tester holds the reset pins inactive through capture
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n trst_n}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc

# scan_en is timed as data. The tester changes it only while it holds clk_core low: it leaves out two rising
# edges and changes scan_en within 2.0 ns after the time of the first, so the change has two periods to the
# next edge. Its hold check moves back to the last edge that came, a period before the first left out, or
# for the tdo flops to the falling edge that followed it.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en] -rise_to [all_clocks]

# the tdo flops take scan_en only once scan flops replace them, after synthesis
set tdo_scan_enables [get_pins -quiet {u_tap/tdo*/SCE}]
if {[llength $tdo_scan_enables] > 0} {
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to $tdo_scan_enables
}
