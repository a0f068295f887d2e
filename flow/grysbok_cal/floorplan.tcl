source flow/grysbok_cal/top.tcl
set result_dir $::env(RESULT_DIR)
open_top_stage $result_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# Scan flops replace the top's flops here, because scan_replace fails on a database with a power grid.
# Chains are stitched after global placement. The shift clock generator's phase counter stays of plain
# flops, since it must count while the chains shift.
scan_replace
set plain_flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set phase_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_shift_clock/u_phase*/u_flop $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain_flop $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr phase_flops
}
if {$phase_flops != 5} {
  error "floorplan: expected five phase flops, found $phase_flops"
}

# The die is two partitions a row with the trunks between the columns, the spine between the rows and a port
# row at the north and south edges. Trunk and spine widen to the next site and row.
set site_width 0.48
set row_height 3.78
set partitions [partition_insts]
if {[llength $partitions] != 4} {
  error "floorplan: expected four partitions, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
# About 742 nets cross the north trunk beside p0's and p1's port fields: all 514 vector wires and the
# port fields' weight, register and BIST wires on their way to the centre. At 60% of the Metal2 and Metal4
# tracks at 0.48 um that needs 742 / 0.6 / 2 * 0.48 = 297 um. At 300 um the trunks' Metal2, Metal4 and
# TopMetal1 were full at global route (150 gcells over on Metal2 and Metal4, TopMetal1 at 89% of its
# capacity, runs/top_closure): the estimate left out the trunks' own cells, the clock tree and the hold
# buffers, which take Metal2 for their pins. 40 um more gives each vertical layer 13% more tracks.
set trunk_width 340.0
# Beside the trunks about 890 nets cross the spine: the beam bus, the merged weights and the wiring of the
# merge queues, BIST sequencer and register bridge around the centre. At 60% of the Metal3 and Metal5
# tracks at 0.42 um that needs 890 / 0.6 / 2 * 0.42 = 312 um. At 320 um the spine's centre was over on
# Metal3 and Metal5 (187 gcells, runs/top_closure); four rows more keep the die under 11.8 mm2.
set spine_height 335.0
set port_row 20.0
set die_width [expr {ceil((2 * $partition_width + $trunk_width) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $partition_height + $spine_height + 2 * $port_row) / $row_height) * $row_height}]
set trunk_width [expr {$die_width - 2 * $partition_width}]
set spine_height [expr {$die_height - 2 * $partition_height - 2 * $port_row}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, trunks %.2f um, spine %.2f um" \
  $partition_width $partition_height $die_width $die_height $trunk_width $spine_height]

# The core stops one row short of the north and south edges. A rail on the die edge would put half its width,
# and the stacked vias up to its TopMetal1 strap, outside the die.
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions two by two. Each one's port side (east in R0) faces the trunks and its SRAM side (south in R0)
# faces the spine.
set east_x [expr {$partition_width + $trunk_width}]
set spine_y0 [expr {$port_row + $partition_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set trunk_x0 $partition_width
set trunk_x1 $east_x
set placements [list \
  u_part0 [list 0.0 $spine_y1] R0 \
  u_part1 [list $east_x $spine_y1] MY \
  u_part2 [list 0.0 $port_row] MX \
  u_part3 [list $east_x $port_row] R180]
foreach {name location orientation} $placements {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x 1.92 -halo_width_y 1.92


# vertical span of the partitions' vector pins, on the trunk edge
proc vector_pin_span {names} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {![string match vec_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin] / double($dbu))}]
      set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
  }
  return [list $low $high]
}
lassign [vector_pin_span {u_part0 u_part1}] north_lane_y0 north_lane_y1
lassign [vector_pin_span {u_part2 u_part3}] south_lane_y0 south_lane_y1
puts [format "floorplan: north lanes enter at %.1f-%.1f um, south lanes at %.1f-%.1f um" \
  $north_lane_y0 $north_lane_y1 $south_lane_y0 $south_lane_y1]

# Pins. Vectors on the north edge of the north trunk, beam and weight ports on the spine at the west and east
# edges, ring, TAP, clocks, resets and test pins on the south edge of the south trunk.
set north_pins [get_ports {vec_data[*] vec_valid vec_sof}]
set west_pins [get_ports {beam_in_data[*] beam_in_valid wt_valid wt_data[*] wt_tag[*] wt_ready}]
set east_pins [get_ports {beam_out_data[*] beam_out_valid}]
set south_pins [get_ports {ring_* tms tdi tdo tdo_oe clk_core clk_ring tck rst_core_n rst_ring_n trst_n
  test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $north_pins -region top:$trunk_x0-$trunk_x1
set_io_pin_constraint -pin_names $west_pins -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $east_pins -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$trunk_x0-$trunk_x1
# Pins stand two tracks apart. At one track the pin placer packed the 396 west pins into 90 um in the middle
# of the spine, and their wires overflowed every track there.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 0

# Placement regions keep each unit beside the pins or partition ports that it serves.
proc unit_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  set fill [expr {$area / $box_area}]
  puts [format "floorplan: region %-14s %5d cells, %8.0f um2, %3.0f%% of its box" $name $count $area [expr {100 * $fill}]]
  if {$count == 0 || $fill > 0.6} {
    error "floorplan: region $name holds $count cells at [format %.0f [expr {100 * $fill}]]%"
  }
}

set centre_x [expr {($trunk_x0 + $trunk_x1) / 2.0}]
# the centre box keeps the area that it had in a spine of 250 um
set centre_half [expr {round(900.0 * 250.0 / $spine_height)}]
set spine_end 360.0

# ring node, TAP and reset synchronizers beside their south pins
unit_region south_control [list [list $trunk_x0 0.0 $trunk_x1 500.0]] \
  {^u_tap/ ^u_ring_node/ ^u_bridge_ring/ ^u_core_reset_sync/ ^u_ring_reset_sync/ ^u_tap_reset_sync/
   ^u_ring_clock_mux/ ^u_tck_clock_mux/}

# weight output stage beside the west pins, then the beam stages along the spine
unit_region west_spine [list [list 0.0 $spine_y0 $spine_end $spine_y1]] {^u_weight_merge/u_output/ ^u_beam_pipe/west_}
unit_region east_spine [list [list [expr {$die_width - $spine_end}] $spine_y0 $die_width $spine_y1]] {^u_beam_pipe/out_}

# Merge, bridge, BIST sequencer, shift clocks, partition resets and the vector stage of lanes 2 and 3 sit in
# the spine where the trunks meet it. One box only, because the global placer spreads a region over its
# bounding box.
unit_region centre [list [list [expr {$centre_x - $centre_half}] $spine_y0 [expr {$centre_x + $centre_half}] $spine_y1]] \
  {^u_beam_pipe/centre_ ^u_weight_merge/ ^u_bridge_core/ ^u_bist_seq/ ^u_shift_clock/ ^u_vector_dealer/spine_
   ^part_rst_q}

# vector stages: beside the north pins, then beside each row's partition ports
unit_region vector_north [list [list $trunk_x0 [expr {$die_height - 320.0}] $trunk_x1 $die_height]] \
  {^u_vector_dealer/north_}
unit_region lanes_north [list [list $trunk_x0 [expr {$north_lane_y0 - 60.0}] $trunk_x1 [expr {$north_lane_y1 + 60.0}]]] \
  {{^u_vector_dealer/lane_data\\\[([0-9]|[0-9][0-9]|1[0-9][0-9]|2[0-4][0-9]|25[0-5])\\\]}
   {^u_vector_dealer/lane_(valid|sof)\\\[[01]\\\]}}
unit_region lanes_south [list [list $trunk_x0 [expr {$south_lane_y0 - 60.0}] $trunk_x1 [expr {$south_lane_y1 + 60.0}]]] \
  {{^u_vector_dealer/lane_data\\\[} {^u_vector_dealer/lane_(valid|sof)\\\[[23]\\\]}}

write_db $result_dir/2_floorplan.odb
