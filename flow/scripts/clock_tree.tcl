# buffers of the tree builder, its delay buffers among them
proc is_clock_buffer {inst} {
  set name [$inst getName]
  return [expr {([string match clkbuf_* $name] || [string match delaybuf_* $name]) \
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# {instance pin net} of every SRAM clock pin, each taken off its net
proc detach_macro_clocks {{masters RM_IHPSG13_*}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[string match *_CLK [[$iterm getMTerm] getName]] && $net ne "NULL"} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# leaf buffers of the tree below a net: buffers that drive a register
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      set driver [$current getFirstOutput]
      if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]] \
        && ![string match clkbuf_macro_* [[$driver getInst] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

proc load_count {net} {
  set count [llength [$net getITerms]]
  if {[$net getFirstOutput] ne "NULL"} {
    incr count -1
  }
  return $count
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, driven from that leaf's input net,
# so it is clocked at the registers' level of the tree.
proc attach_macro_clocks {detached {fanout_limit 8}} {
  set block [ord::get_db_block]
  array set by_inst {}
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    lappend by_inst($inst_name|$net_name) $pin
  }
  set index 0
  foreach key [lsort [array names by_inst]] {
    lassign [split $key |] inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set pin [$inst findITerm [lindex $by_inst($key) 0]]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $root] {
      set parent [[$leaf findITerm A] getNet]
      if {[load_count $parent] >= $fanout_limit} continue
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no leaf buffer below $net_name with room for $inst_name"
    }

    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
    set output [odb::dbNet_create $block "clknet_macro_$index"]
    $output setSigType CLOCK
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $output
    foreach pin_name $by_inst($key) {
      [$inst findITerm $pin_name] connect $output
    }
    puts [format "clock tree: %s on %s beside %s, %.0f um away" $inst_name [$buffer getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}

# every net driven by a tree buffer within the fanout limit
proc check_clock_fanout {limit} {
  set worst 0
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set count [load_count $net]
    set worst [expr {max($worst, $count)}]
    if {$count > $limit} {
      lappend over "[$net getName] ($count)"
    }
  }
  puts "clock tree: largest fanout of a tree net $worst"
  if {[llength $over] > 0} {
    error "clock tree: nets over the fanout limit of $limit: [join $over {, }]"
  }
}

# The tree builder can leave a net at twice the kit's fanout limit (two TCK nets of the top, the root
# of a compact tree with its dummy loads in the partition). Loads of a tree net over the limit are
# split, in order along x, among buffers of the driver's kind placed at each group's centre.
proc split_clock_loads {limit} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [load_count $net] <= $limit} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$index"]
      set output [odb::dbNet_create $block "clknet_split_$index"]
      $output setSigType CLOCK
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr index
    }
    puts "clock tree: [$net getName] split among $groups buffers"
  }
}
