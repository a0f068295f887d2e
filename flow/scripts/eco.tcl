# Parasitics as sign-off extracts them: the kit's rules with its cut resistances, and capacitance times
# 1.12 at the slow corner and 0.88 at the fast one. Extraction drops the router's patches from the
# wires, so it runs in a session of its own that writes nothing but the SPEF.
proc extract_corners {spef_prefix} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${spef_prefix}_slow.spef
  # adjust_rc scales the extracted values, not the last adjusted ones
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${spef_prefix}_fast.spef
}

proc read_corners {spef_prefix} {
  read_spef -corner slow ${spef_prefix}_slow.spef
  read_spef -corner fast ${spef_prefix}_fast.spef
}

# {net {pin master x y orientation ...}} of every signal net, to find the nets that an ECO touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of every net whose pins changed or moved are removed, so the router connects them afresh.
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set destroyed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed changed nets removed"
  return $destroyed
}

proc count_route_violations {report} {
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
  return $violations
}

proc timing_summary {file} {
  set out [open $file w]
  foreach {scene side} {slow max fast min slow min} {
    puts $out [format "%-5s %-4s wns %.3f  tns %.3f" $scene $side \
      [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
  }
  close $out
  puts [exec cat $file]
}
