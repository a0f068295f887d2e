include = "signoff/grysbok_cal.design.toml"

# The top is four partitions and their SRAMs flat: the decks and the flat timing take longer than the
# command's default time-outs allow a block.
patience = 3

# The kit's extra DRC rule sets are left out at the top, as a release leaves them out over 10,000 cells
# (the top has about 28,700). In the top's first whole run five of the six extra sets ended with 0 errors and
# the sixth had not ended after 3.7 hours on one thread (runs/top_final).
[decks]
extra_rules = false

[files]
synth = "build/grysbok_cal/1_synth.v"
odb = "build/grysbok_cal/6_final.odb"
gds = "build/grysbok_cal/6_final.gds"

# hardened partition, placed four times
[[macro]]
name = "cal_partition"
lef = "build/grysbok_cal/views/cal_partition.lef"
gds = "build/cal_partition/6_final.gds"
lib = { slow = "build/grysbok_cal/views/cal_partition_slow.lib", typical = "build/grysbok_cal/views/cal_partition_typ.lib", fast = "build/grysbok_cal/views/cal_partition_fast.lib" }
# the partition's whole sign-off run that make signoff writes, which the check levels reads
report = "build/signoff/cal_partition/report.json"
