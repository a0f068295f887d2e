# The legaliser keeps cells of no group out of every region, so repair and clock buffers, ties and diodes
# that landed in a region join its group.
proc join_regions {} {
  move_off_partitions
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
