source flow/scripts/kit.tcl
source flow/scripts/eco.tcl
read_db $::env(EXTRACT_ODB)
extract_corners $::env(EXTRACT_PREFIX)
