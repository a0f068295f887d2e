source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/4_place.odb
file mkdir $result_dir/reports

# Signals route on Metal2 to TopMetal1. The partitions' abstracts obstruct every one of these layers, so top
# nets stay in the trunks and the spine.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $result_dir/reports/congestion.rpt -verbose
write_db $result_dir/5_groute.odb

# timing on global-route parasitics; setup binds at the slow corner and hold at the fast one
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $result_dir/reports/5_groute_setup.rpt
