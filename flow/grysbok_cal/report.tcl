source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir

# One corner a session, as sign-off times them: with both loaded, the shift gates' generated clocks take the
# slow latency up to the gate at the fast corner too.
set corner $::env(REPORT_CORNER)
foreach other [dict keys $corner_libs] {
  if {$other ne $corner} {
    dict unset corner_libs $other
  }
}
open_top_stage $result_dir/6_final.odb 1
read_spef $result_dir/6_final.spef

set report $report_dir/8_final_$corner.rpt
set file [open $report w]
foreach side {max min} {
  puts $file [format "%-5s %-4s wns %.3f  tns %.3f" $corner $side [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
close $file
puts [exec cat $report]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
