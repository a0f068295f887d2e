# grysbok_cal: the block, with four cal_partition instances
kind = "block"
kit = "ihp-sg13g2"
cells = 37000                  # twice the planned 18,500 top cells of the first synthesis (estimate 9,500)

[limits]
ir_drop_pct = 0.6              # 2% at 1.25x power is 1.6% at 1x, shared 0.6% top and 1.0% partition

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, also the test clock in shift and capture
[[timing.clock]]
name = "clk_core"
modes = ["func", "shift", "capture", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# the five shift clocks, each pulsing once in five cycles of clk_core
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 43.40
uncertainty_ns = [0.05, 0.26]

# filterbank vectors, north
[[timing.port]]
name = "vec_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15

# beam bus, west in and east out
[[timing.port]]
name = "beam_in_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "beam_out_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# weight port, west
[[timing.port]]
name = "wt_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# ring node, 45% of 40 ns
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 15

# test access port, 45% of 50 ns
[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "tdo*"
modes = ["func", "bist"]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

# correlator throughput: one vector every ceil(112 / lanes) + 1 cycles (29 at four lanes, 57 at two)
[[goal]]
figure = "vector_step_excess"
value = "bench_vector_step_cycles - 112.0 / bench_correlator_lanes"
max = 1.67

# 2x2 inversion, in every run: last term of the normal matrix to the last inverse entry
[[goal]]
figure = "bench_max_inversion_cycles"
max = 28

# outline at RTL freeze: two partition outlines at 52% to 54%, a 300 um trunk, a 322.9 um spine and two
# 20 um port margins
[[goal]]
figure = "die_area_um2"
max = 11800000
