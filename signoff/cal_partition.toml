include = "signoff/cal_partition.design.toml"

[files]
synth = "build/cal_partition/1_synth.v"
odb = "build/cal_partition/6_final.odb"
gds = "build/cal_partition/6_final.gds"
