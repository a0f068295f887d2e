include = "signoff/grysbok_cal.design.toml"

# The top is four partitions and their SRAMs flat: the decks and the flat timing take longer than the
# command's default time-outs allow a block.
patience = 3

# Release 1.1: release 1.0's routed top on the partition of the antenna ECO, whose abstract carries every
# pin's antenna figures (make top-antenna-eco)

# The extra rule sets are left out as in release 1.0's configuration; signoff/grysbok_cal_extra.toml runs them.
[decks]
extra_rules = false

[files]
synth = "build/grysbok_cal/1_synth.v"
odb = "build/grysbok_cal_eco/6_final.odb"
gds = "build/grysbok_cal_eco/6_final.gds"

[frozen]
start = "build/grysbok_cal/6_final.odb"
keep = ["placement", "pins", "outline"]
reason = "the partition master takes its new abstract's antenna figures; the top's cells and wires are those of release 1.0"

# hardened partition, placed four times
[[macro]]
name = "cal_partition"
lef = "build/grysbok_cal_eco/views/cal_partition.lef"
gds = "build/cal_partition_eco/6_final.gds"
lib = { slow = "build/grysbok_cal_eco/views/cal_partition_slow.lib", typical = "build/grysbok_cal_eco/views/cal_partition_typ.lib", fast = "build/grysbok_cal_eco/views/cal_partition_fast.lib" }
# the partition's sign-off run of this release, which the check levels reads
report = "build/signoff/cal_partition_eco/report.json"

# no cell and no wire of the top changes
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
