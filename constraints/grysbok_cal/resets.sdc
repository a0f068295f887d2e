# The reset pins are asserted asynchronously and released through synchronizers. The other side's reset
# flags take the raw pins too. Each path from a pin is bounded to one core period with no hold check.
set reset_pins [get_ports {rst_core_n rst_ring_n trst_n}]
set_max_delay 8.68 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
