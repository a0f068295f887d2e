# cal_partition: one of four identical hardened partitions of grysbok_cal
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the estimate of 17,000 instances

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
