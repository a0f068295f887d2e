source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_stage $result_dir/$::env(REPORT_ODB) $::env(REPORT_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# summary
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/setup_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > $report_dir/hold_endpoints.rpt

# Failing paths by the modules at their two ends, so that each module's owner sees their share.
proc module_of {pin_name} {
  set parts [split $pin_name /]
  return [join [lrange $parts 0 end-2] /]
}
set counts {}
set worst {}
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set key "[module_of [get_full_name [get_property $path startpoint]]] -> [module_of [get_full_name [get_property $path endpoint]]]"
  dict incr counts $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set summary [open $report_dir/setup_modules.rpt w]
puts $summary [format "%-10s %-8s %s" "worst_ns" "paths" "startpoint module -> endpoint module"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $worst]] {
  puts $summary [format "%-10.3f %-8d %s" [dict get $worst $key] [dict get $counts $key] $key]
}
close $summary
puts "failing setup endpoints at slow: [llength $paths]"
