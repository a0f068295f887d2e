source flow/scripts/kit.tcl
source flow/scripts/eco.tcl
open_stage $::env(REPORT_ODB) $::env(REPORT_SDC) 1
read_corners $::env(REPORT_PREFIX)
timing_summary $::env(REPORT_FILE)
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORT_FILE)
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_FILE)
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORT_FILE)
