include = "signoff/grysbok_cal.limits.toml"
name = "grysbok_cal"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Scan flops replace the synthesised ones at the floorplan, and the chains are stitched after placement, into
# the partitions' scan inputs too.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesised flops after synthesis, and the chains are stitched after placement"

# Crossings between clk_core, clk_ring and tck (integration notes, clock domains and resets). The request and
# acknowledge toggles cross in two-flop synchronisers; the words that they announce are held until the
# synchronised toggle is seen, and are taken under its enable.
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_seq.mbist_status_toggle", "u_bridge_core.acknowledge_toggle", "u_bridge_ring.request_toggle",
        "u_ring_node.reg_read_ack", "u_tap.mbist_start_toggle", "u_tap.mbist_status_ack", "u_tap.reg_read_request"]
reason = "four-phase toggle handshakes between the core, ring and TAP domains"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous assertion, synchronised release in each domain that the reset reaches"

[[crossing]]
scheme = "qualified"
from = ["u_bist_seq.mbist_status", "u_ring_node.reg_read_data", "u_tap.reg_read_address",
        "u_bridge_core.acknowledge_rdata", "u_bridge_ring.request_wdata", "u_bridge_ring.request_write",
        "u_bridge_ring.request_address", "u_tap.control"]
reason = "held words, taken under the enable that the synchronised toggle of their handshake gives"

# The TAP's dr[36] reached u_part0's scan input in func and bist until each scan link into a partition passed
# an AND gate with scan_en (cal_scan_link); with scan_en held at 0 the path is gone, and the entry that named
# it matched nothing in runs/top_closure_2, so it is removed.

# Power over the first integration of the workload run, with every correlator running (the bench prints the
# window's ends). Three taps a rail on each of the north and south edges, where the chip grid lands on the
# TopMetal2 mesh (written by the power grid stage to build/grysbok_cal/power_sources.txt).
[power]
from_ns = "integration_start_ns"
to_ns = "integration_end_ns"
sources.VDD = [["TopMetal2", 587.88, 2.50], ["TopMetal2", 587.88, 2794.70],
               ["TopMetal2", 2100.00, 2.50], ["TopMetal2", 2100.00, 2794.70],
               ["TopMetal2", 3438.48, 2.50], ["TopMetal2", 3438.48, 2794.70]]
sources.VSS = [["TopMetal2", 577.88, 2.50], ["TopMetal2", 577.88, 2794.70],
               ["TopMetal2", 2090.00, 2.50], ["TopMetal2", 2090.00, 2794.70],
               ["TopMetal2", 3448.48, 2.50], ["TopMetal2", 3448.48, 2794.70]]
