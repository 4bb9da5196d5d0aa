# Scan insertion by database edits: flop swap after the floorplan, stitching after global placement

# The clock port that reaches a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Swap each plain flop for its scan twin; pairs is a list of plain and scan cell names without the
# library suffix. Instances that match a pattern of exclude stay as they are. Returns the count.
proc swap_scan_flops {pairs exclude scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} continue
    if {![dict exists $pairs $base]} continue
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} continue
    set scan_master [$db findMaster [dict get $pairs $base]$suffix]
    if {$scan_master eq "NULL"} { error "scan: no cell [dict get $pairs $base]$suffix" }

    # The scan twin has two pins more, so the flop is built anew under its old name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# Scan flops in a snake over bands of the core, one clock after the other
proc scan_order {flops clock_order band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set clock [clock_root [$inst findITerm CLK]]
    set rank [lsearch $clock_order $clock]
    if {$rank < 0} { error "scan: [$inst getName] is clocked by '$clock'" }
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $rank $row $along $inst]
  }
  set sorted [lsort -real -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  lmap item $sorted { lindex $item 3 }
}

proc place_beside {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Remove a cell that drives nothing any more, and so on back through its inputs
proc remove_unloaded {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver [lsort -unique $drivers] { remove_unloaded $driver }
}

# Just below a pin on a block's south edge
proc place_at_pin {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xCenter] [expr {[$box yMin] - [dbu 2.0]}]
  $inst setPlacementStatus PLACED
}

proc add_lockup {cell name data_net clock_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  return $latch
}

# Stitch the scan flops into chains of equal length, scan_in[i] to scan_out[i]. A lockup latch on
# the launching clock sits where a chain passes from one clock to another. The lockup latch at a
# copy's scan_out belongs to the top, so that the port is timed from a flop in every mode.
# A chain never ends on a flop that matches no_end (a synchronizer's first stage).
proc stitch_scan_chains {chains clock_order band lockup_cell out_buffer {no_end {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set ordered [scan_order $flops $clock_order $band]
  set total [llength $ordered]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $first $last]
    foreach pattern $no_end {
      if {[string match $pattern [[lindex $members end] getName]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
      }
    }
    lappend lengths [llength $members]

    set net [port_net "scan_in\[$chain\]"]
    set clock ""
    set previous ""
    foreach inst $members {
      set inst_clock [clock_root [$inst findITerm CLK]]
      if {$previous ne "" && $inst_clock ne $clock} {
        set latch [add_lockup $lockup_cell "scan_lockup_${chain}_[incr latches]" $net [[$previous findITerm CLK] getNet]]
        place_beside $latch $inst
        set net [output_net [$latch findITerm Q]]
      }
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      set clock $inst_clock
      set previous $inst
    }

    # Last flop to scan_out; the RTL's constant and its buffer go
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    place_beside $buffer $previous
  }
  puts "scan: $total flops in $chains chains of [lsort -unique -integer $lengths] flops, $latches lockup latches"
  return $lengths
}

# Top segments: the top's scan flops in x order, cut into one segment for each chain of the chip.
# Chain j runs scan_in[j], segment j, a lockup latch, the copy's chain, a lockup latch at the
# copy's scan_out, and scan_out[j]; copies hold chains_per_copy chains each, west to east.
proc stitch_top_segments {copies chains_per_copy clock_order lockup_cell} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set rank [lsearch $clock_order [clock_root [$inst findITerm CLK]]]
    if {$rank < 0} { error "scan: [$inst getName] has no clock of $clock_order" }
    lappend keyed [list $x $rank $inst]
  }
  set ordered [lsort -integer -index 0 $keyed]
  set chains [expr {[llength $copies] * $chains_per_copy}]
  set total [llength $ordered]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set pin [expr {$chain % $chains_per_copy}]
    # Within a segment one clock follows the other, so it needs one lockup latch at most
    set members [lrange $ordered [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set members [lmap item [lsort -integer -index 1 $members] { lindex $item 2 }]
    lappend lengths [llength $members]

    # Segment from scan_in[j]
    set copy_in [$copy findITerm "scan_in\[$pin\]"]
    set net [port_net "scan_in\[$chain\]"]
    $copy_in disconnect

    # scan_in is timed on the first clock of the order; a segment that holds only flops of
    # another clock is entered through a lockup latch on that first clock
    set lead_clock [lindex $clock_order 0]
    if {[llength $members] && [clock_root [[lindex $members 0] findITerm CLK]] ne $lead_clock} {
      set latch [add_lockup $lockup_cell "scan_lockup_head_$chain" $net [[$block findBTerm $lead_clock] getNet]]
      incr latches
      place_beside $latch [lindex $members 0]
      set net [output_net [$latch findITerm Q]]
    }
    set clock ""
    set previous ""
    foreach inst $members {
      set inst_clock [clock_root [$inst findITerm CLK]]
      if {$previous ne "" && $inst_clock ne $clock} {
        set latch [add_lockup $lockup_cell "scan_lockup_top_${chain}_[incr latches]" $net [[$previous findITerm CLK] getNet]]
        place_beside $latch $inst
        set net [output_net [$latch findITerm Q]]
      }
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
      set clock $inst_clock
      set previous $inst
    }

    # Into the copy through a lockup latch on the segment's clock
    set copy_clock [[$copy findITerm clk] getNet]
    set entry_clock [expr {$previous eq "" ? $copy_clock : [[$previous findITerm CLK] getNet]}]
    set latch [add_lockup $lockup_cell "scan_lockup_in_$chain" $net $entry_clock]
    incr latches
    # At the copy's pin, so that the half cycle from the latch to the copy is not spent on wire
    place_at_pin $latch $copy_in
    $copy_in connect [output_net [$latch findITerm Q]]

    # Out of the copy through a lockup latch on the copy's clock
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set copy_out [$copy findITerm "scan_out\[$pin\]"]
    set out_net [$out_port getNet]
    $copy_out disconnect
    set from_copy [odb::dbNet_create $block "scan_from_copy_$chain"]
    $copy_out connect $from_copy
    set latch [add_lockup $lockup_cell "scan_lockup_out_$chain" $from_copy $copy_clock]
    incr latches
    [$latch findITerm Q] connect $out_net
    place_at_pin $latch $copy_out
  }
  puts "scan: $total top flops in $chains segments of [lsort -unique -integer $lengths] flops, $latches lockup latches"
  return $lengths
}
