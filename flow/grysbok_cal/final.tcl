source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/7_eco4.odb 1
global_connect

# hand-off database, layout and netlist
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $result_dir/6_final.v

# parasitics at the nominal extraction corner, for simulation and flat timing of the hand-off
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
