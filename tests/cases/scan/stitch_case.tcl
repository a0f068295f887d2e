# Stitches the synthesized case as one flat database: each partition's four segments, then the sixteen top
# segments. CASE_CROSSING=forward runs each chain top first, as the block does. CASE_CROSSING=reversed runs
# the partition segment first, so a group that pulses earlier feeds the top, which must fail the simulation.
source flow/scripts/scan_chains.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(CASE_DIR)
set crossing $::env(CASE_CROSSING)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(CASE_NETLIST)
link_design scan_case_top
set block [ord::get_db_block]
scan_replace

# scan_replace also takes the phase counter, which must stay a plain flop
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_shift_clock.*u_phase\d.*u_flop} $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $plain $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
}

# segments
set top_flops {}
set part_flops {{} {} {} {}}
foreach inst [scan_flops] {
  if {[regexp {^u_part(\d)\\?/} [$inst getName] -> part]} {
    lset part_flops $part [concat [lindex $part_flops $part] [list $inst]]
  } else {
    lappend top_flops $inst
  }
}
set top_segments [scan_segments $top_flops 16 1.0 {*stage1*}]
set part_segments {}
foreach flops $part_flops {
  lappend part_segments [scan_segments $flops 4 1.0 {*stage1*}]
}

proc local_names {segment} {
  lmap inst $segment {regsub {^u_part\d\\?/} [$inst getName] {}}
}

for {set part 1} {$part < 4} {incr part} {
  foreach first [lindex $part_segments 0] other [lindex $part_segments $part] {
    if {[local_names $first] ne [local_names $other]} {
      error "partition $part is stitched in another order than partition 0"
    }
  }
}

# stitching
set enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < 16} {incr chain} {
  set top [lindex $top_segments $chain]
  set part [lindex $part_segments [expr {$chain / 4}] [expr {$chain % 4}]]
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link [odb::dbNet_create $block "case_link_$chain"]
  if {$crossing eq "forward"} {
    scan_stitch [list $part] [list $link] [list [list port "scan_out\[$chain\]"]] $enable
    scan_stitch [list $top] [list $head] [list [list pin [[lindex $part 0] getName] SCD]] $enable
  } else {
    scan_stitch [list $top] [list $link] [list [list port "scan_out\[$chain\]"]] $enable
    scan_stitch [list $part] [list $head] [list [list pin [[lindex $top 0] getName] SCD]] $enable
  }
  odb::dbNet_destroy $link
}

# chain descriptions
set out [open $out_dir/top_chains.tsv w]
puts $out [join {chain position kind name detail} "\t"]
for {set chain 0} {$chain < 16} {incr chain} {
  set rows {}
  foreach inst [lindex $top_segments $chain] {
    lappend rows [list flop [$inst getName] [scan_flop_edge $inst]]
  }
  set part_row [list partition "u_part[expr {$chain / 4}]" [expr {$chain % 4}]]
  if {$crossing eq "forward"} {
    lappend rows $part_row
  } else {
    set rows [linsert $rows 0 $part_row]
  }
  set position 0
  foreach row $rows {
    puts $out [join [concat $chain $position $row] "\t"]
    incr position
  }
}
close $out

set out [open $out_dir/partition_chains.tsv w]
puts $out [join {chain position kind name detail} "\t"]
set chain 0
foreach segment [lindex $part_segments 0] {
  set position 0
  foreach inst $segment name [local_names $segment] {
    puts $out [join [list $chain $position flop $name [scan_flop_edge $inst]] "\t"]
    incr position
  }
  incr chain
}
close $out

write_verilog $out_dir/netlist.v
