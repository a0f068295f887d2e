source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
read_kit_libraries
read_db $result_dir/1_synth.odb

# the top's own cells, by kind
set counts [dict create]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts block
    continue
  }
  set name [$master getName]
  if {[string match *buf* $name]} {
    dict incr counts buffer
  } elseif {[string match *df* $name] || [string match *sdf* $name]} {
    dict incr counts flop
  } elseif {[string match *tie* $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set own 0
dict for {kind count} $counts {
  puts [format "cells: %-7s %6d" $kind $count]
  if {$kind ne "block"} {
    incr own $count
  }
}
puts [format "cells: top's own %d, area %.0f um2" $own $cell_area]
