source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
open_stage $result_dir/1_synth.odb constraints/cal_partition/flow.sdc

# Flops are swapped for their scan twins before the power grid exists, because scan_replace fails on a
# database that has one. Chains are stitched after global placement.
scan_replace

write_db $result_dir/2_scan.odb
