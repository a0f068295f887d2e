include = "signoff/cal_partition.limits.toml"
design = "designs/cal_partition.json"

[files]
synth = "build/cal_partition/1_synth.v"
odb = "build/cal_partition/6_final.odb"
gds = "build/cal_partition/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesised flops after synthesis, and the chains are stitched after placement"
