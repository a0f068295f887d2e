source flow/scripts/kit.tcl

# the partition's views sit beside the kit's libraries at each corner
set view_dir $::env(RESULT_DIR)/views
foreach corner [dict keys $corner_libs] {
  dict lappend corner_libs $corner $view_dir/cal_partition_$corner.lib
}

# After the tree, the SDC finds the port budgets' reference registers itself (clock_tree_built).
proc open_top_stage {odb {clock_tree_built 0}} {
  read_kit_libraries
  read_db $odb
  set ::clock_tree_built $clock_tree_built
  source $::platform_dir/setRC.tcl
  read_sdc constraints/grysbok_cal/flow.sdc
}

# the partitions, found by master
proc partition_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cal_partition"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
