source flow/scripts/eco.tcl
set prefix $::env(VIEW_PREFIX)
read_db $::env(VIEW_ODB)

# kit rules with cut resistances, slow corner
extract_corners $prefix

# adjust_rc scales the extracted values, not the last adjusted ones, so extract_corners leaves its fast
# parasitics at 0.88 / 1.12 of nominal. The fast view is written again at 0.88.
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${prefix}_fast.spef

# The kit's rules hold one nominal corner, which serves as typical.
adjust_rc -cc_factor 1.0 -gndc_factor 1.0
write_spef ${prefix}_typ.spef
