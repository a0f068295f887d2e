include = "signoff/cal_partition.limits.toml"
name = "cal_partition"
design = "designs/cal_partition.json"
# In the two whole runs where the rtl check failed (350 and 82 registers unmatched, on a layout that
# passed in the other three), its folder shows a second, optimised read of the RTL and ABC at a conflict
# limit of 100 in place of 3,000, and the check took three times as long: a fall-back after a time-out on a
# loaded machine, as far as the folder shows. make signoff runs this level beside the top's flow, so its
# tools get three times the default time-outs.
patience = 3

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cal_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cal_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cal_partition/bist.sdc"]

# every port is registered beside its pin, on both sides of the partition edge
[[timing.port]]
name = "*"
input_ns = [0.0, 2.8]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15

# power over the first integration of the workload run, with every correlator running
[power]
from_ns = "integration_start_ns"
to_ns = "integration_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesised flops after synthesis, and the chains are stitched after placement"
