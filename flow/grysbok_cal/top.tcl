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
  scale_signal_rc $::estimate_rc_scale
  read_sdc constraints/grysbok_cal/flow.sdc
}

# The kit's wire values estimate the top's long nets low: on the first routed top, extraction at the slow
# corner gave a median of 1.33 to 1.38 times the placement estimate's wire capacitance on nets of over 30 fF
# (runs/top_final), and repair left fanout buffers that broke the load and slew limits after routing. The
# estimates for signals (per layer and for placement) are scaled by that much; clock wires keep the kit's.
set estimate_rc_scale 1.4

# Repair strung the weight merge's select and load enable, each over about 137 loads, through chains of
# sg13g2_buf_1 fanout buffers (three in series on its worst path at global route), so repair takes buffers
# of drive 2 and up.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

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

# Repair can put a buffer over a partition, where no row lies. On the first rebuild with scaled wire
# estimates, one such buffer lay 270 um inside a partition, and the nearest free site outside every region
# was beyond the legaliser's reach (DPL-0036). Cells over a partition move to just outside its nearest edge
# that faces the core, before they join a region and are legalised.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin [expr {round(2.0 * $dbu)}]
  set boxes [lmap inst [partition_insts] {$inst getBBox}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set options {}
      if {[$box xMin] > [$core xMin]} {
        lappend options [list [expr {$x - [$box xMin] + $width + $margin}] [expr {[$box xMin] - $width - $margin}] $y]
      }
      if {[$box xMax] < [$core xMax]} {
        lappend options [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y]
      }
      if {[$box yMin] > [$core yMin]} {
        lappend options [list [expr {$y - [$box yMin] + $height + $margin}] $x [expr {[$box yMin] - $height - $margin}]]
      }
      if {[$box yMax] < [$core yMax]} {
        lappend options [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]
      }
      lassign [lindex [lsort -integer -index 0 $options] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "move_off_partitions: $moved cells moved off the partitions"
  return $moved
}
