# Release 1.1 hand-off of the top: the routed top of release 1.0 with the partition abstract's antenna
# figures on its partition master (make top-antenna-eco). No cell or wire changes, so the router's antenna
# check must pass as it stands.
source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
open_top_stage $result_dir/7_eco5.odb 1

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco5: $antennas antenna nets on the partition abstract's figures"
if {$antennas > 0} {
  error "eco5: $antennas nets over an antenna rule"
}

# hand-off database, layout and netlist
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $result_dir/6_final.v

# parasitics at the nominal extraction corner, for simulation and flat timing of the hand-off
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
