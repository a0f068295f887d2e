source flow/scripts/kit.tcl
source flow/scripts/eco.tcl
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

# the top times its partitions by their own models
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
  foreach corner {slow fast} {
    dict lappend corner_libs $corner $::env(PARTITION_VIEW_DIR)/cal_partition_$corner.lib
  }
}

read_kit_libraries
read_db $::env(VIEW_ODB)
read_corners $view_dir/$level

# The port delays take the register nearest the mean clock arrival at both corners as their reference, and
# the written file names that register. Parasitics are read before the constraints, as sign-off reads them.
set clock_tree_built 1
foreach sdc [exec python3 flow/views/modes.py $::env(VIEW_CONFIG) $mode] {
  read_sdc $sdc
}
write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
