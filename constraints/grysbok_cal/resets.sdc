# The reset pins are asserted asynchronously and released through synchronizers. The other side's reset
# flags take the raw pins too. Each path from a pin is bounded to one core period.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n trst_n}]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n trst_n}]
