source flow/scripts/kit.tcl
set result_dir $::env(RESULT_DIR)
open_stage $result_dir/2_scan.odb constraints/cal_partition/flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline at 1.6:1, with cells and macros at 53% of the core in the final layout. Repair, port
# buffers, the tie cells of unreset flops, hold buffers and diodes added 21% to the scan netlist's cell
# area on the first routed partition (439,342 to 531,458 um2), so the core is sized for that.
set utilization 0.53
set repair_growth 1.21
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set core_area [expr {($cell_area * $repair_growth + $macro_area) / $utilization}]
set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set accumulators [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set jones [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $accumulators] != 4 || [llength $jones] != 1} {
  error "floorplan: expected four accumulator SRAMs and one Jones SRAM, found $accumulators and $jones"
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc macro_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The accumulators form a 2x2 block at the east end of the south edge. The lower row is mirrored so that
# its pins face up, and the upper row faces down, across a correlator channel that opens to the east.
# A strip at the east edge in front of the channel is left for the sampler and the port registers.
# Placement regions for the sequencer, register block and BIST engine in this strip, once across the
# channel mouth and once beside the upper SRAM row in a strip of 260 um, crowded the channel mouth
# (167 gcells over at global route in the second), so these units are placed freely (runs/partition_closure).
set halo 40.0
set channel 170.0
set sampler_strip 100.0
set column_gap $halo
lassign [macro_size [lindex $accumulators 0]] acc_width acc_height
set block_east [snap [expr {$core_x1 - $sampler_strip}] $core_x0 $site_width]
set column_x [list \
  [snap [expr {$block_east - 2 * $acc_width - $column_gap}] $core_x0 $site_width] \
  [snap [expr {$block_east - $acc_width}] $core_x0 $site_width]]
set lower_y $core_y0
set upper_y [expr {$core_y0 + ceil(($acc_height + $channel) / $row_height) * $row_height}]
if {[lindex $column_x 0] - $halo < $core_x0} {
  error "floorplan: the accumulator block does not fit in a core [expr {$core_x1 - $core_x0}] um wide"
}
foreach inst_name $accumulators x [concat $column_x $column_x] y [list $lower_y $lower_y $upper_y $upper_y] \
    orientation {MX MX R0 R0} {
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation
}

# The Jones store lies along the north edge with its pins down, facing the solver above the accumulators.
lassign [macro_size [lindex $jones 0]] jones_width jones_height
set jones_x [snap [expr {([lindex $column_x 0] + $block_east - $jones_width) / 2.0}] $core_x0 $site_width]
set jones_y [snap [expr {$core_y1 - $jones_height}] $core_y0 $row_height]
if {$jones_y - $halo < $upper_y + $acc_height + $halo} {
  error "floorplan: no room for the solver between the accumulators and the Jones store"
}
place_macro -macro_name [lindex $jones 0] -location [list $jones_x $jones_y] -orientation R0

foreach inst_name [concat $accumulators $jones] {
  [$block findInst $inst_name] setPlacementStatus FIRM
}

# rows stop at the macros' halos
cut_rows -halo_width_x $halo -halo_width_y $halo


# Every port is on the east edge. The vector lane enters across the mouth of the correlator channel.
set channel_low [expr {$lower_y + $acc_height}]
set channel_high $upper_y
set_io_pin_constraint -pin_names [get_ports {vec_*}] -region right:$channel_low-$channel_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -exclude left:* -exclude top:* -exclude bottom:*

write_db $result_dir/3_floorplan.odb
