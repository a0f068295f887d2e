source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
open_stage $result_dir/9_eco_round2.odb constraints/cal_partition/flow.sdc 1

# Repair buffers, hold buffers and filler join the supply nets here. Their pins touch the rails already.
global_connect

# hand-off database, layout and netlist
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $result_dir/6_final.v

# parasitics of the hand-off at the slow and fast corners, after the database is written
source flow/scripts/eco.tcl
extract_corners $result_dir/6_final
