# Top flops along one path through the die: down the west row end in rows of band um, along the
# south strip in columns of band um, and up the east row end. Cut into equal parts, this path
# gives each segment flops that lie together, and gives the copies, west to east, their nearest.
proc top_scan_path {flops row_x0 row_x1 band} {
  set west {}
  set strip {}
  set east {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    if {$x < $row_x0} {
      set row [expr {int(floor(-$y / $band))}]
      lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } elseif {$x > $row_x1} {
      set row [expr {int(floor($y / $band))}]
      lappend east [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      set column [expr {int(floor($x / $band))}]
      lappend strip [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
  }
  set path {}
  foreach part [list $west $strip $east] {
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $part]] {
      lappend path [lindex $item 2]
    }
  }
  return $path
}

# A segment's flops in stitching order: a nearest-neighbour walk back from the copy's pin, so that
# the segment ends beside the pin. Flops of the first clock of the order come first.
proc segment_order {members clock_order pin_x pin_y} {
  set by_rank {}
  foreach inst $members {
    dict lappend by_rank [lsearch $clock_order [clock_root [$inst findITerm CLK]]] $inst
  }
  set walk {}
  set x $pin_x
  set y $pin_y
  foreach rank [lsort -integer -decreasing [dict keys $by_rank]] {
    set left [dict get $by_rank $rank]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach inst $left {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend walk $inst
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
  }
  lreverse $walk
}

# A flop that matches a pattern of no_end (a synchronizer's first stage) must feed only flops of
# its own clock, so it never stands last in a clock's run of a segment, where a lockup latch follows
proc keep_off_clock_ends {members no_end} {
  for {set index 1} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set clock [clock_root [$inst findITerm CLK]]
    set last [expr {$index == [llength $members] - 1 ||
                    [clock_root [[lindex $members [expr {$index + 1}]] findITerm CLK]] ne $clock}]
    if {!$last} continue
    set before [lindex $members [expr {$index - 1}]]
    if {[clock_root [$before findITerm CLK]] ne $clock} continue
    foreach pattern $no_end {
      if {[string match $pattern [$inst getName]]} {
        set members [lreplace $members [expr {$index - 1}] $index $inst $before]
        break
      }
    }
  }
  return $members
}

# A no_end flop that would be the only flop of its clock in its slice of the path trades places
# with a flop of that clock in the next or the previous slice, so that keep_off_clock_ends can
# put a flop of its own clock behind it
proc share_clock_runs {ordered chains no_end} {
  set total [llength $ordered]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$part * $total / $chains}]
    set last [expr {($part + 1) * $total / $chains - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $ordered $index]
      set matched 0
      foreach pattern $no_end { if {[string match $pattern [$inst getName]]} { set matched 1 } }
      if {!$matched} continue
      set clock [clock_root [$inst findITerm CLK]]
      set alike [llength [lsearch -all [lmap other [lrange $ordered $first $last] { clock_root [$other findITerm CLK] }] $clock]]
      if {$alike > 1} continue
      foreach other [concat [range_of $ordered [expr {$last + 1}] [expr {min($total - 1, $last + 40)}]] \
                            [lreverse [range_of $ordered [expr {max(0, $first - 40)}] [expr {$first - 1}]]]] {
        if {[clock_root [[lindex $ordered $other] findITerm CLK]] ne $clock} continue
        set ordered [lreplace $ordered $index $index [lindex $ordered $other]]
        set ordered [lreplace $ordered $other $other $inst]
        break
      }
    }
  }
  return $ordered
}

proc range_of {items from to} {
  set indices {}
  for {set index $from} {$index <= $to} {incr index} { lappend indices $index }
  return $indices
}

# Top segments, cut from the top's scan flops along top_scan_path, one for each chain of the chip.
# Chain j runs scan_in[j], segment j, a lockup latch, the copy's chain, a lockup latch at the
# copy's scan_out, and scan_out[j]; copies hold chains_per_copy chains each, west to east.
proc stitch_segments {copies chains_per_copy clock_order lockup_cell band {no_end {}}} {
  global scan_point
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch $clock_order [clock_root [$inst findITerm CLK]]] < 0} {
      error "scan: [$inst getName] has no clock of $clock_order"
    }
    lappend flops $inst
  }
  set row_x0 1e18
  set row_x1 -1e18
  foreach name $copies {
    set box [[$block findInst $name] getBBox]
    set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
    set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
  }
  set ordered [top_scan_path $flops $row_x0 $row_x1 $band]
  set chains [expr {[llength $copies] * $chains_per_copy}]
  set total [llength $ordered]
  set ordered [share_clock_runs $ordered $chains $no_end]
  scan_points $flops $clock_order
  set point_of {}
  foreach point [array names scan_point] { dict set point_of [lindex $scan_point($point) 0] $point }
  set edge_y [[$block getDieArea] yMin]

  # A copy's scan_in pins lie at both of its ends: its parts of the path go to them in x order
  set part_of {}
  foreach name $copies {
    set copy [$block findInst $name]
    set keyed {}
    for {set pin 0} {$pin < $chains_per_copy} {incr pin} {
      lappend keyed [list [[[$copy findITerm "scan_in\[$pin\]"] getBBox] xCenter] $pin]
    }
    set base [expr {[dict size $part_of]}]
    set rank 0
    foreach item [lsort -integer -index 0 $keyed] {
      dict set part_of [expr {$base + [lindex $item 1]}] [expr {$base + $rank}]
      incr rank
    }
  }

  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set pin [expr {$chain % $chains_per_copy}]
    set copy_in [$copy findITerm "scan_in\[$pin\]"]
    set pin_box [$copy_in getBBox]
    set part [dict get $part_of $chain]
    set members [lrange $ordered [expr {$part * $total / $chains}] [expr {($part + 1) * $total / $chains - 1}]]
    set members [segment_order $members $clock_order [$pin_box xCenter] [$pin_box yCenter]]

    # The segment ends at the latch beside the copy's pin, and its port moves below its start
    set latch_y [expr {[$pin_box yMin] - [dbu 2.0]}]
    set points [lmap inst $members { dict get $point_of $inst }]
    set points [scan_path $points [list {} $edge_y] [list [$pin_box xCenter] $latch_y]]
    set members [lmap point $points { lindex $scan_point($point) 0 }]
    set members [keep_off_clock_ends $members $no_end]
    lappend lengths [llength $members]

    # Segment from scan_in[j]; a repeater that placement put in front of the copy's pin goes
    set net [port_net "scan_in\[$chain\]"]
    set old_net [$copy_in getNet]
    $copy_in disconnect
    if {$old_net ne "NULL" && $old_net ne $net} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
      }
    }

    # scan_in is timed on the first clock of the order; a segment that holds only flops of
    # another clock is entered through a lockup latch on that first clock
    set lead_clock [lindex $clock_order 0]
    if {[llength $members] && [clock_root [[lindex $members 0] findITerm CLK]] ne $lead_clock} {
      set latch [add_lockup $lockup_cell "scan_lockup_head_$chain" $net [[$block findBTerm $lead_clock] getNet]]
      incr latches
      place_beside $latch [lindex $members 0]
      set net [output_net [$latch findITerm Q]]
    }
    # Within a segment one clock follows the other, so it needs one lockup latch at most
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

    # Into the copy through a lockup latch on the segment's clock, at the copy's pin. The clock
    # tree stage moves a clk latch onto the branch that clocks the copy itself (see clock.tcl).
    set copy_clock [[$copy findITerm clk] getNet]
    set entry_clock [expr {$previous eq "" ? $copy_clock : [[$previous findITerm CLK] getNet]}]
    set latch [add_lockup $lockup_cell "scan_lockup_in_$chain" $net $entry_clock]
    incr latches
    place_at_pin $latch $copy_in
    $copy_in connect [output_net [$latch findITerm Q]]

    # Out of the copy through a lockup latch on the copy's clock
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set copy_out [$copy findITerm "scan_out\[$pin\]"]
    set out_net [$out_port getNet]
    $copy_out disconnect
    # Timing-driven placement may have put a repeater between the copy's pin and the port; it
    # goes, or it would drive the port beside the latch
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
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
