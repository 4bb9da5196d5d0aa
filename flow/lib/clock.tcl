# Clock tree helpers shared by both levels

# Clock pins of hard macros (SRAMs, copies) that hang on a clock port through buffers alone, as
# {instance pin port}. A pin behind a clock gate stays on it, since the gate is a register sink.
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match -nocase *clk* $pin] || [$iterm getNet] eq "NULL"} continue
      set port [clock_root $iterm]
      if {$port eq "" || [behind_clock_gate $iterm]} continue
      lappend found [list [$inst getName] $pin $port]
    }
  }
  return $found
}

proc behind_clock_gate {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}

proc detach_pins {pins} {
  set block [ord::get_db_block]
  foreach item $pins {
    lassign $item name pin net
    [[$block findInst $name] findITerm $pin] disconnect
  }
  puts "clock: [llength $pins] macro clock pins detached"
}

# Nets of the tree from a clock port that drive register clock pins directly, through buffers
# only (an inverted branch or one behind a clock gate never qualifies)
proc register_leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

# Each detached pin goes onto the leaf net whose driver is nearest, so the macro is clocked
# with its registers and not ahead of them from the root
proc attach_to_leaves {pins} {
  set block [ord::get_db_block]
  foreach item $pins {
    lassign $item name pin port
    set leaves {}
    foreach net [register_leaf_nets $port] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getBBox]] }
      }
    }
    if {![llength $leaves]} { error "clock: no register leaf under $port" }
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net driver_box
      set distance [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" $name $pin [$best getName] [um $best_distance]]
  }
}

# Insertion delay at the registers of each clock: least, mean and largest latency at every corner
proc clock_latency_table {clocks} {
  set lines {}
  foreach clock $clocks {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set times {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  return $lines
}

# Insertion delay of a hardened block's clock pins, from its timing view: the mean of the least
# and largest clock tree path at the sharpest input edge, as {pin delay} pairs
proc block_insertion {lib_file} {
  set file [open $lib_file]
  set pin ""
  set kind ""
  set delays {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([A-Za-z_0-9]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> which]} {
      set kind $which
    } elseif {$kind ne "" && [regexp {values\("([-0-9.e]+)} $line -> value]} {
      dict lappend delays $pin $value
      set kind ""
    }
  }
  close $file
  set found {}
  dict for {pin values} $delays {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    lappend found $pin [expr {$sum / [llength $values]}]
  }
  return $found
}

# Arrival of a clock at each hardened block's clock pin, plus the block's own insertion delay,
# against the mean arrival at the registers of this level (ps, first corner)
proc block_balance_table {clock pin insertion} {
  set corner [[lindex [sta::scenes] 0] name]
  set lines {}
  foreach inst [get_cells -quiet -hierarchical -filter "is_macro == 1"] {
    set block_pin [get_pins -quiet [get_full_name $inst]/$pin]
    if {![llength $block_pin]} continue
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $block_pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
    set at [expr {($early + $late) / 2}]
    lappend lines [format "%-10s %-9s %8.1f %8.1f %8.1f" [get_full_name $inst] $clock $at $insertion [expr {$at + $insertion}]]
  }
  return $lines
}
