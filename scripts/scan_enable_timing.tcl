# scan_en from its pin in the capture mode, one corner a session: endpoints, worst slack and the spread of
# its arrival, for the scan hand-off
source flow/scripts/kit.tcl
set corner $::env(SCAN_ENABLE_CORNER)
set level $::env(SCAN_ENABLE_LEVEL)

if {[info exists ::env(PARTITION_LIB_DIR)]} {
  dict lappend corner_libs $corner $::env(PARTITION_LIB_DIR)/cal_partition_$corner.lib
}
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(SCAN_ENABLE_ODB)
read_spef $::env(SCAN_ENABLE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "slow" ? "max" : "min"}]
set report $::env(SCAN_ENABLE_REPORT)
report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $report.end
report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded > $report.path
