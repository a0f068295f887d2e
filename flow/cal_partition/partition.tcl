# The kit's wire values estimate the partition's nets low: on the first routed partition, extraction at
# the slow corner gave 1.02, 1.08 and 1.18 times the placement estimate's wire capacitance at the
# quartiles of the nets over 30 fF (runs/partition_closure). Signal estimates are scaled by 1.15.
set estimate_rc_scale 1.15

# Repair strung fanout buffers of the smallest size in chains across the solver (four sg13g2_buf_1 in
# series on the worst path of the first routed partition), so repair takes buffers of drive 2 and up.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# The legaliser keeps cells of no group out of every region, so repair and clock buffers, ties and diodes
# that landed in a region join its group.
proc join_unit_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "$joined new cells joined the region they lie in"
}
