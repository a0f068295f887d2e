include = "signoff/grysbok_cal.design.toml"

# Release 1.1's top with the kit's extra DRC rule sets, which signoff/grysbok_cal_eco.toml leaves out. Run it
# with --only drc, -j 3 or more (fewer cores run the extra rules as one deck) and an --out of its own, since the
# name is the top's. The set with LU.c and LU.c1 is the longest, an estimated 10 to 14 hours on one thread
# (runs/top_drc_extra), which only patience = 5 allows each deck run.
patience = 5
[decks]
extra_rules = true

[files]
synth = "build/grysbok_cal/1_synth.v"
odb = "build/grysbok_cal_eco/6_final.odb"
gds = "build/grysbok_cal_eco/6_final.gds"

# hardened partition, placed four times
[[macro]]
name = "cal_partition"
lef = "build/grysbok_cal_eco/views/cal_partition.lef"
gds = "build/cal_partition_eco/6_final.gds"
lib = { slow = "build/grysbok_cal_eco/views/cal_partition_slow.lib", typical = "build/grysbok_cal_eco/views/cal_partition_typ.lib", fast = "build/grysbok_cal_eco/views/cal_partition_fast.lib" }
report = "build/signoff/cal_partition_eco/report.json"
