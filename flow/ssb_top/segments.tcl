# Top scan segments. Chain j enters at scan_in[j], runs through its top segment, a lockup latch
# at its copy's scan_in pin, the copy's chain, a lockup latch at the copy's scan_out pin, and
# leaves at scan_out[j]; copies hold chains_per_copy chains each, west to east.
#
# Every chain crosses the south strip twice, once into its copy and once out of it, so a segment
# is built from the strip flops that lie near the straight line between its port and its copy's
# pin, and its scan_in port sits on the south edge below its first flop. The LLR stages at the
# row ends sit at the corridor's height, 110 um and more above the strip, so each of their
# segments enters at a port on the die's west or east edge beside its flops and comes down once
# to a scan_in pin of the end copy.

# Flops sorted by x into the chains sorted by x, as consecutive runs of least to most flops each,
# at the least sum of horizontal distances between a flop and its chain's pin. Returns the run
# length of each chain in order.
proc runs_by_x {flop_xs chain_xs least most} {
  set count [llength $flop_xs]
  set chains [llength $chain_xs]
  if {$count < $chains * $least || $count > $chains * $most} {
    error "scan: $count flops do not fit $chains segments of $least to $most"
  }
  set prefix {0.0}
  set sum 0.0
  foreach x $flop_xs {
    set sum [expr {$sum + $x}]
    lappend prefix $sum
  }

  # split(m): the first flop at or east of chain m's pin
  set splits {}
  set index 0
  foreach x $chain_xs {
    while {$index < $count && [lindex $flop_xs $index] < $x} { incr index }
    lappend splits $index
  }

  # best(m,n): least cost of the first m chains over the first n flops
  set best(0,0) 0.0
  for {set m 1} {$m <= $chains} {incr m} {
    set centre [lindex $chain_xs [expr {$m - 1}]]
    set split [lindex $splits [expr {$m - 1}]]
    set low [expr {max($m * $least, $count - ($chains - $m) * $most)}]
    set high [expr {min($m * $most, $count - ($chains - $m) * $least)}]
    for {set n $low} {$n <= $high} {incr n} {
      for {set size $least} {$size <= $most} {incr size} {
        set start [expr {$n - $size}]
        if {![info exists best([expr {$m - 1}],$start)]} continue
        set k [expr {min(max($split, $start), $n)}]
        set cost [expr {$best([expr {$m - 1}],$start)
          + $centre * ($k - $start) - ([lindex $prefix $k] - [lindex $prefix $start])
          + ([lindex $prefix $n] - [lindex $prefix $k]) - $centre * ($n - $k)}]
        if {![info exists best($m,$n)] || $cost < $best($m,$n)} {
          set best($m,$n) $cost
          set size_of($m,$n) $size
        }
      }
    }
  }
  set sizes {}
  set n $count
  for {set m $chains} {$m > 0} {incr m -1} {
    set size $size_of($m,$n)
    set sizes [linsert $sizes 0 $size]
    incr n -$size
  }
  return $sizes
}

# Each segment needs a flop of the first clock, or a head latch would stand at its port, and a
# flop that matches no_end (a synchronizer's first stage) needs another of its own clock behind
# it. A segment that misses either trades one flop with the nearest segment that can spare one.
proc mend_segment_clocks {segments_name order clock_order no_end} {
  upvar $segments_name segments
  set lead [lindex $clock_order 0]
  for {set round 0} {$round < 200} {incr round} {
    set trade ""
    foreach chain $order {
      set clocks {}
      foreach inst $segments($chain) { dict lappend clocks [clock_root [$inst findITerm CLK]] $inst }
      if {![dict exists $clocks $lead]} {
        set trade [list $chain $lead [lindex [dict get $clocks [lindex [dict keys $clocks] 0]] 0]]
        break
      }
      foreach inst $segments($chain) {
        set clock [clock_root [$inst findITerm CLK]]
        if {[llength [dict get $clocks $clock]] > 1} continue
        foreach pattern $no_end {
          if {[string match $pattern [$inst getName]]} {
            set others [lsearch -all -inline -not [dict keys $clocks] $clock]
            set give [lindex [dict get $clocks [lindex $others 0]] 0]
            set trade [list $chain $clock $give]
          }
        }
        if {$trade ne ""} break
      }
      if {$trade ne ""} break
    }
    if {$trade eq ""} return
    lassign $trade chain clock give

    # The nearest segment in the order with two or more flops of that clock takes the flop given
    set at [lsearch $order $chain]
    set done 0
    for {set step 1} {$step < [llength $order] && !$done} {incr step} {
      foreach index [list [expr {$at - $step}] [expr {$at + $step}]] {
        if {$done || $index < 0 || $index >= [llength $order]} continue
        set other [lindex $order $index]
        set alike [lmap inst $segments($other) { expr {[clock_root [$inst findITerm CLK]] eq $clock ? $inst : [continue]} }]
        if {[llength $alike] < 2} continue
        set take [lindex $alike end]
        set at_take [lsearch $segments($other) $take]
        set at_give [lsearch $segments($chain) $give]
        set segments($other) [lreplace $segments($other) $at_take $at_take $give]
        set segments($chain) [lreplace $segments($chain) $at_give $at_give $take]
        set done 1
      }
    }
    if {!$done} { error "scan: no segment can spare a flop of $clock for chain $chain" }
  }
  error "scan: the segments' clocks did not settle"
}

# A flop that matches a pattern of no_end must feed only flops of its own clock, so it never
# stands last in a clock's run of a segment, where a lockup latch follows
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

# A first order for scan_path: each clock's flops in turn, each time the nearest to the last
proc nearest_first {points x y} {
  global scan_point
  set by_rank {}
  foreach point $points { dict lappend by_rank [point_rank $point] $point }
  set path {}
  foreach rank [lsort -integer [dict keys $by_rank]] {
    set left [dict get $by_rank $rank]
    while {[llength $left]} {
      set best 0
      set best_distance 1e18
      set index 0
      foreach point $left {
        lassign $scan_point($point) - - px py
        set distance [expr {($x eq "" ? 0 : abs($px - $x)) + ($y eq "" ? 0 : abs($py - $y))}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set point [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend path $point
      lassign $scan_point($point) - - x y
    }
  }
  return $path
}

# Sum over the chains of the least wire that each must have: from its port to its copy's pin and
# from the copy's scan_out pin to the south edge, with no flop of its own (um). A port on the
# south edge has no x yet, and one beside an LLR stage stands at its flops' mean height.
proc scan_floor {plan} {
  set total 0.0
  foreach {chain start pin_x pin_y out_y} $plan {
    lassign $start x y
    set in [expr {($x eq "" ? 0 : abs($pin_x - $x)) + abs($pin_y - $y)}]
    set total [expr {$total + $in + $out_y}]
  }
  return [um $total]
}

# Half perimeter of every signal net (um), which routing only lengthens
proc signal_half_perimeter {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} continue
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [um $total]
}

proc stitch_segments {copies chains_per_copy clock_order lockup_cell spread {no_end {}}} {
  global scan_point
  set block [ord::get_db_block]
  set die [$block getDieArea]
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
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
  }
  set total [scan_points $flops $clock_order]
  set chains [expr {[llength $copies] * $chains_per_copy}]
  set average [expr {double($total) / $chains}]

  # Chains by their copy's scan_in pin
  set pin_of {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set box [[$copy findITerm "scan_in\[[expr {$chain % $chains_per_copy}]\]"] getBBox]
    dict set pin_of $chain [list [$box xCenter] [$box yMin]]
  }

  # Flops west of the row, east of it and in the strip
  set west {}
  set east {}
  set strip {}
  for {set point 0} {$point < $total} {incr point} {
    set x [lindex $scan_point($point) 2]
    if {$x < $row_x0} {
      lappend west $point
    } elseif {$x > $row_x1} {
      lappend east $point
    } else {
      lappend strip $point
    }
  }

  # LLR stages: segments of about three flops over the average, so that fewer of them come down,
  # on the end copies' chains nearest the row's ends; their flops are cut into bands by height
  set longest [expr {int(ceil($average)) + 3}]
  set shortest [expr {$longest - $spread}]
  set start_of {}
  set band_of {}
  foreach side {west east} points [list $west $east] copy [list 0 [expr {[llength $copies] - 1}]] {
    if {![llength $points]} continue
    set count [expr {int(ceil([llength $points] / double($longest)))}]
    set candidates {}
    for {set pin 0} {$pin < $chains_per_copy} {incr pin} {
      set chain [expr {$copy * $chains_per_copy + $pin}]
      lappend candidates [list [lindex [dict get $pin_of $chain] 0] $chain]
    }
    set candidates [lsort -integer -index 0 $candidates]
    if {$side eq "east"} { set candidates [lreverse $candidates] }
    set ends [lmap item [lrange $candidates 0 [expr {$count - 1}]] { lindex $item 1 }]
    set by_y [lmap item [lsort -integer -decreasing -index 0 [lmap point $points { list [lindex $scan_point($point) 3] $point }]] { lindex $item 1 }]
    set edge_x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    foreach chain $ends part [lsort -integer $ends] {
      set index [lsearch $ends $part]
      set segment_points($chain) [lrange $by_y [expr {$index * [llength $by_y] / $count}] [expr {($index + 1) * [llength $by_y] / $count - 1}]]
      dict set start_of $chain [list $edge_x ""]
      set ys [lmap point $segment_points($chain) { lindex $scan_point($point) 3 }]
      dict set band_of $chain [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }

  # Strip: the remaining chains share the strip's flops by x
  set rest {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $start_of $chain]} {
      lappend rest [list [lindex [dict get $pin_of $chain] 0] $chain]
      dict set start_of $chain [list "" [$die yMin]]
    }
  }
  set rest [lsort -integer -index 0 $rest]
  set by_x [lmap item [lsort -integer -index 0 [lmap point $strip { list [lindex $scan_point($point) 2] $point }]] { lindex $item 1 }]
  set sizes [runs_by_x [lmap point $by_x { lindex $scan_point($point) 2 }] [lmap item $rest { lindex $item 0 }] $shortest $longest]
  set first 0
  foreach item $rest size $sizes {
    set segment_points([lindex $item 1]) [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
  }

  # Clocks of each segment, with the chains in order along the row
  set order [lmap item [lsort -integer -index 0 [lmap chain [array names segment_points] { list [lindex [dict get $pin_of $chain] 0] $chain }]] { lindex $item 1 }]
  foreach chain $order {
    set segments($chain) [lmap point $segment_points($chain) { lindex $scan_point($point) 0 }]
  }
  mend_segment_clocks segments $order $clock_order $no_end
  set point_of {}
  foreach point [array names scan_point] { dict set point_of [lindex $scan_point($point) 0] $point }

  # The least wire of the plan, before any flop is stitched
  set plan {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set out_box [[$copy findITerm "scan_out\[[expr {$chain % $chains_per_copy}]\]"] getBBox]
    lassign [dict get $pin_of $chain] pin_x pin_y
    set start [dict get $start_of $chain]
    if {[dict exists $band_of $chain]} { set start [list [lindex $start 0] [dict get $band_of $chain]] }
    lappend plan $chain $start $pin_x $pin_y [expr {[$out_box yMin] - [$die yMin]}]
  }
  set floor [scan_floor $plan]
  set wire [signal_half_perimeter]
  puts [format "scan: floor of the plan %.0f um (ports to pins, no flops), %.2f %% of the placed signal nets' %.0f um" \
    $floor [expr {100.0 * $floor / $wire}] $wire]

  set latches 0
  set lengths {}
  set cost 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set pin [expr {$chain % $chains_per_copy}]
    set copy_in [$copy findITerm "scan_in\[$pin\]"]
    set pin_box [$copy_in getBBox]

    # The segment from its port to the latch below the copy's pin
    set latch_y [expr {[$pin_box yMin] - [dbu 2.0]}]
    set start [dict get $start_of $chain]
    set points [lmap inst $segments($chain) { dict get $point_of $inst }]
    set points [scan_path [nearest_first $points {*}$start] $start [list [$pin_box xCenter] $latch_y]]
    set cost [expr {$cost + [path_cost $points]}]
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

    # scan_in is timed on the first clock of the order, which every segment begins with
    set lead_clock [lindex $clock_order 0]
    if {[llength $members] && [clock_root [[lindex $members 0] findITerm CLK]] ne $lead_clock} {
      error "scan: chain $chain begins with [[lindex $members 0] getName], not a flop of $lead_clock"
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
  puts [format "scan: stitches add %.0f um of half perimeter, ports to pins included" [um $cost]]
  return [dict keys [dict filter $start_of script {chain start} { expr {[lindex $start 1] eq ""} }]]
}
