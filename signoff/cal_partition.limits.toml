# cal_partition: one of four identical hardened partitions of grysbok_cal
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 cells: the first synthesis at two lanes, the
                               # sizing parameter's nearest setting to the estimate of 17,000 instances

[limits]
ir_drop_pct = 1.0              # 2% at 1.25x power is 1.6% at 1x, shared 1.0% partition and 0.6% top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional, capture and BIST at 115.2 MHz
[[timing.clock]]
name = "*"
modes = ["func", "capture", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# scan shift: the partition clock pulses once in five cycles of the 115.2 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 43.40
uncertainty_ns = [0.05, 0.26]

# outline at RTL freeze: 1,227,239 um2 of cells and macros (final cells of the frozen design) at 53% +- 1
# point of the core, 1.6:1, with the core margin of 23,560 um2
[[goal]]
figure = "die_area_um2"
min = 2296000
max = 2384000
