include = "signoff/grysbok_cal.limits.toml"
design = "design.json"

[files]
synth = "build/grysbok_cal/1_synth.v"
odb = "build/grysbok_cal/6_final.odb"
gds = "build/grysbok_cal/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# hardened partition, placed four times
[[macro]]
name = "cal_partition"
lef = "build/grysbok_cal/views/cal_partition.lef"
gds = "build/cal_partition/6_final.gds"
lib = { slow = "build/grysbok_cal/views/cal_partition_slow.lib", typical = "build/grysbok_cal/views/cal_partition_typ.lib", fast = "build/grysbok_cal/views/cal_partition_fast.lib" }

# Outside shift the five gates pass every clk_core edge, so their clocks keep its period.
[[timing.clock]]
name = "clk_gate_*"
modes = ["func", "capture", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# scan ports, on the test clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

# In the test modes the functional ports carry no data that a pattern checks; they keep a weight-port budget.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# clocks, resets and test_mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[mode]]
name = "func"
sdc = ["constraints/grysbok_cal/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grysbok_cal/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grysbok_cal/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grysbok_cal/bist.sdc"]

# Three taps a rail on each of the north and south edges, where the chip grid lands on the TopMetal2 mesh
# (written by the power grid stage to build/grysbok_cal/power_sources.txt).
[power]
sources.VDD = [["TopMetal2", 587.88, 2.50], ["TopMetal2", 587.88, 2749.34], ["TopMetal2", 2100.00, 2.50],
               ["TopMetal2", 2100.00, 2749.34], ["TopMetal2", 3350.16, 2.50], ["TopMetal2", 3350.16, 2749.34]]
sources.VSS = [["TopMetal2", 577.88, 2.50], ["TopMetal2", 577.88, 2749.34], ["TopMetal2", 2090.00, 2.50],
               ["TopMetal2", 2090.00, 2749.34], ["TopMetal2", 3360.16, 2.50], ["TopMetal2", 3360.16, 2749.34]]
