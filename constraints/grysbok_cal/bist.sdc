set mode bist
source constraints/grysbok_cal/clocks.sdc

# memory self-test runs in functional mode, started from the TAP through the sequencer
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/grysbok_cal/derates.sdc
source constraints/grysbok_cal/ports.sdc
source constraints/grysbok_cal/crossings.sdc
source constraints/grysbok_cal/resets.sdc
