include = "signoff/cal_partition.design.toml"

# Release 1.1: the metal-only antenna ECO on release 1.0's routed partition (make part-antenna-eco)
[files]
synth = "build/cal_partition/1_synth.v"
odb = "build/cal_partition_eco/6_final.odb"
gds = "build/cal_partition_eco/6_final.gds"

[frozen]
start = "build/cal_partition/6_final.odb"
keep = ["netlist", "base_layers", "pins", "outline", "clock_tree"]
reason = "six nets are routed again so that each gate joins its driver before it collects a long run of metal; no cell changes"

# the six nets that the strict antenna probe flags, and no other
[[goal]]
figure = "nets_rerouted"
max = 6
