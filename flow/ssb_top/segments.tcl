# Top scan chains. Chain j of the copies' chains enters at scan_in[j] right below its copy's pin,
# runs through the copy, and leaves at scan_out[j] right below the copy's scan_out pin, either
# straight or through an exit segment: a lockup latch at the pin and a few top flops below it.
# The top's other flops form chains of their own, west to east after the copies' chains.
#
# Every chain holds from the shortest copy chain to longest flops. The top chains take longest
# flops each: the west one begins at the west LLR stage, with a port on the die's west edge
# beside it, and goes on through the strip's westmost flops, and the east one likewise. The
# others take runs of the strip's flops in x. The flops left over go into exit segments.

# Split points (sorted by x) into runs of exactly size points and leftovers, at the least sum of
# the runs' widths in x and the leftovers' costs; a leftover cost of "" bars a point. Returns the
# first index of each run.
proc runs_and_leftovers {xs leftover_costs runs size} {
  set count [llength $xs]
  set best(0,0) 0.0
  for {set n 0} {$n < $count} {incr n} {
    for {set used 0} {$used <= $runs} {incr used} {
      if {![info exists best($n,$used)]} continue
      set here $best($n,$used)
      set cost [lindex $leftover_costs $n]
      if {$cost ne ""} {
        set next [expr {$n + 1}]
        if {![info exists best($next,$used)] || $here + $cost < $best($next,$used)} {
          set best($next,$used) [expr {$here + $cost}]
          set step($next,$used) leftover
        }
      }
      if {$used < $runs && $n + $size <= $count} {
        set next [expr {$n + $size}]
        set more [expr {$used + 1}]
        set width [expr {[lindex $xs [expr {$next - 1}]] - [lindex $xs $n]}]
        if {![info exists best($next,$more)] || $here + $width < $best($next,$more)} {
          set best($next,$more) [expr {$here + $width}]
          set step($next,$more) run
        }
      }
    }
  }
  if {![info exists best($count,$runs)]} { error "scan: $count flops do not give $runs runs of $size" }
  set starts {}
  set n $count
  set used $runs
  while {$n > 0} {
    if {$step($n,$used) eq "run"} {
      incr n -$size
      incr used -1
      set starts [linsert $starts 0 $n]
    } else {
      incr n -1
    }
  }
  return $starts
}

# Points (sorted by x) shared out to pins (sorted by x) as consecutive runs of 0 to most points,
# at the least sum of distances in x plus a fixed cost for each pin that takes any. Returns the
# run length of each pin in order.
proc share_to_pins {xs pin_xs most fixed} {
  set count [llength $xs]
  set pins [llength $pin_xs]
  if {$count > $pins * $most} { error "scan: $count flops do not fit $pins exit segments of $most" }
  set best(0,0) 0.0
  for {set m 1} {$m <= $pins} {incr m} {
    set pin_x [lindex $pin_xs [expr {$m - 1}]]
    set low [expr {max(0, $count - ($pins - $m) * $most)}]
    set high [expr {min($count, $m * $most)}]
    for {set n $low} {$n <= $high} {incr n} {
      set distance 0.0
      for {set size 0} {$size <= $most && $size <= $n} {incr size} {
        set start [expr {$n - $size}]
        if {$size > 0} { set distance [expr {$distance + abs([lindex $xs $start] - $pin_x)}] }
        if {![info exists best([expr {$m - 1}],$start)]} continue
        set cost [expr {$best([expr {$m - 1}],$start) + $distance + ($size > 0 ? $fixed : 0)}]
        if {![info exists best($m,$n)] || $cost < $best($m,$n)} {
          set best($m,$n) $cost
          set size_of($m,$n) $size
        }
      }
    }
  }
  set sizes {}
  set n $count
  for {set m $pins} {$m > 0} {incr m -1} {
    set size $size_of($m,$n)
    set sizes [linsert $sizes 0 $size]
    incr n -$size
  }
  return $sizes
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

# A port's net straight to a copy's pin; a repeater that placement put between them goes
proc join_port_to_pin {port_name pin} {
  set net [port_net $port_name]
  set old [$pin getNet]
  if {$old eq $net} return
  $pin disconnect
  if {$old eq "NULL"} {
    $pin connect $net
    return
  }
  if {[$pin isOutputSignal]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
  }
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  $pin connect $net
}

# Flops in order from net onwards, with a lockup latch on the launching clock wherever the clock
# changes; returns the last flop's output net and the latch count
proc stitch_flops {members net prefix} {
  global lockup_cell
  set latches 0
  set clock ""
  set previous ""
  foreach inst $members {
    set inst_clock [clock_root [$inst findITerm CLK]]
    if {$previous ne "" && $inst_clock ne $clock} {
      set latch [add_lockup $lockup_cell "${prefix}_[incr latches]" $net [[$previous findITerm CLK] getNet]]
      place_beside $latch $inst
      set net [output_net [$latch findITerm Q]]
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    set clock $inst_clock
    set previous $inst
  }
  return [list $net $latches]
}

# The last stage of a chain onto its scan_out port. The RTL's constant or a repeater that drives
# the port alone goes; a constant that also feeds logic stays where it is.
proc drive_scan_out {port_name net} {
  set out_net [port_net $port_name]
  set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {![llength $loads]} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }
  }
  set bterm [[ord::get_db_block] findBTerm $port_name]
  $bterm disconnect
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} { odb::dbNet_destroy $out_net }
  $bterm connect $net
}

proc stitch_top_chains {copies chains_per_copy longest exit_most exit_cost clock_order no_end} {
  global scan_point scan_end lockup_cell
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge_y [$die yMin]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set total [scan_points $flops $clock_order]
  set copy_chains [expr {[llength $copies] * $chains_per_copy}]
  set top_chains [expr {[scan_chain_count] - $copy_chains}]
  if {$top_chains != $total / $longest} {
    error "scan: $total top flops make [expr {$total / $longest}] chains of $longest, the ports give $top_chains"
  }
  set leftover [expr {$total - $top_chains * $longest}]
  set row_x0 1e18
  set row_x1 -1e18
  foreach name $copies {
    set box [[$block findInst $name] getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
  }

  # Copies' chains: scan_in[j] and scan_out[j] straight onto the copy's pins for now
  for {set chain 0} {$chain < $copy_chains} {incr chain} {
    set copy [$block findInst [lindex $copies [expr {$chain / $chains_per_copy}]]]
    set pin [expr {$chain % $chains_per_copy}]
    set in_pin($chain) [$copy findITerm "scan_in\[$pin\]"]
    set out_pin($chain) [$copy findITerm "scan_out\[$pin\]"]
    join_port_to_pin "scan_in\[$chain\]" $in_pin($chain)
    join_port_to_pin "scan_out\[$chain\]" $out_pin($chain)
  }

  # Flops west of the row, east of it and in the strip, each sorted by x
  set west {}
  set east {}
  set strip {}
  for {set point 0} {$point < $total} {incr point} {
    set x [lindex $scan_point($point) 2]
    if {$x < $row_x0} {
      lappend west [list $x $point]
    } elseif {$x > $row_x1} {
      lappend east [list $x $point]
    } else {
      lappend strip [list $x $point]
    }
  }
  set west [lmap item [lsort -integer -index 0 $west] { lindex $item 1 }]
  set east [lmap item [lsort -integer -index 0 $east] { lindex $item 1 }]
  set strip [lmap item [lsort -integer -index 0 $strip] { lindex $item 1 }]
  if {[llength $west] > $longest || [llength $east] > $longest} { error "scan: an LLR stage holds more than $longest flops" }

  # End chains: each LLR stage and the strip's flops nearest it
  set west_take [expr {$longest - [llength $west]}]
  set east_take [expr {$longest - [llength $east]}]
  set members_of(west) [concat $west [lrange $strip 0 [expr {$west_take - 1}]]]
  set members_of(east) [concat $east [lrange $strip end-[expr {$east_take - 1}] end]]
  set middle [lrange $strip $west_take end-$east_take]

  # Middle chains and leftovers. A leftover must be a clk flop that may end a chain, and costs
  # its distance in x to the nearest copy's scan_out pin.
  set out_xs [lsort -integer [lmap chain [array names out_pin] { [$out_pin($chain) getBBox] xCenter }]]
  set xs [lmap point $middle { lindex $scan_point($point) 2 }]
  set costs {}
  foreach point $middle x $xs {
    set inst [lindex $scan_point($point) 0]
    set barred [expr {[lindex $scan_point($point) 1] != 0}]
    foreach pattern $no_end {
      if {[string match $pattern [$inst getName]]} { set barred 1 }
    }
    if {$barred} {
      lappend costs ""
      continue
    }
    set nearest 1e18
    foreach pin_x $out_xs { set nearest [expr {min($nearest, abs($pin_x - $x))}] }
    lappend costs $nearest
  }
  set middle_runs [expr {$top_chains - 2}]
  set starts [runs_and_leftovers $xs $costs $middle_runs $longest]
  set in_run {}
  set names {west}
  set index 0
  foreach start $starts {
    set name middle[incr index]
    lappend names $name
    set members_of($name) [lrange $middle $start [expr {$start + $longest - 1}]]
    foreach point $members_of($name) { dict set in_run $point 1 }
  }
  lappend names east
  set leftovers [lmap point $middle { expr {[dict exists $in_run $point] ? [continue] : $point} }]
  if {[llength $leftovers] != $leftover} { error "scan: [llength $leftovers] leftover flops, $leftover expected" }

  # The plan's least wire before any stitch: each port to its copy's pin, each LLR stage's climb
  # to the strip, and each run's width
  set floor 0.0
  for {set chain 0} {$chain < $copy_chains} {incr chain} {
    set floor [expr {$floor + 2 * ([[$in_pin($chain) getBBox] yMin] - $edge_y)}]
  }
  foreach side {west east} {
    set ys [lmap point $members_of($side) { lindex $scan_point($point) 3 }]
    set floor [expr {$floor + [tcl::mathfunc::max {*}$ys] - $edge_y}]
  }
  foreach start $starts { set floor [expr {$floor + [lindex $xs [expr {$start + $longest - 1}]] - [lindex $xs $start]}] }
  set wire [signal_half_perimeter]
  puts [format "scan: floor of the plan %.0f um (ports to pins, LLR climbs, run widths), %.2f %% of the placed signal nets' %.0f um" \
    [um $floor] [expr {100.0 * [um $floor] / $wire}] $wire]

  # Exit segments: leftovers shared out to the copies' scan_out pins in x
  set by_out [lsort -integer -index 0 [lmap chain [array names out_pin] { list [[$out_pin($chain) getBBox] xCenter] $chain }]]
  set sizes [share_to_pins [lmap point $leftovers { lindex $scan_point($point) 2 }] \
    [lmap item $by_out { lindex $item 0 }] $exit_most [dbu $exit_cost]]
  set first 0
  set latches 0
  set cost 0.0
  set exits 0
  set exit_length {}
  foreach item $by_out size $sizes {
    if {$size == 0} continue
    set chain [lindex $item 1]
    set points [lrange $leftovers $first [expr {$first + $size - 1}]]
    incr first $size
    incr exits
    set box [$out_pin($chain) getBBox]
    set latch_y [expr {[$box yMin] - [dbu 2.0]}]
    set path [nearest_first $points [$box xCenter] $latch_y]
    set end_x [lindex $scan_point([lindex $path end]) 2]
    set scan_end(in) [list [$box xCenter] $latch_y]
    set scan_end(out) [list $end_x $edge_y]
    if {[llength $path] > 1} { set path [scan_path $path $scan_end(in) $scan_end(out)] }
    set cost [expr {$cost + [path_cost $path]}]
    set members [lmap point $path { lindex $scan_point($point) 0 }]
    $out_pin($chain) disconnect
    set from_copy [odb::dbNet_create $block "scan_from_copy_$chain"]
    $out_pin($chain) connect $from_copy
    set copy_clock [[[$out_pin($chain) getInst] findITerm clk] getNet]
    set latch [add_lockup $lockup_cell "scan_lockup_out_$chain" $from_copy $copy_clock]
    incr latches
    place_at_pin $latch $out_pin($chain)
    lassign [stitch_flops $members [output_net [$latch findITerm Q]] "scan_lockup_exit_$chain"] net more
    if {$more} { error "scan: exit segment of chain $chain changes clock" }
    drive_scan_out "scan_out\[$chain\]" $net
    dict set exit_length $chain $size
  }

  # Top chains, west to east. In a chain with flops of a later clock, the few flops of the first
  # clock nearest them go after them, so that the chain begins and ends on the first clock.
  set side_ports {}
  set chain $copy_chains
  set lengths {}
  foreach name $names {
    set points $members_of($name)
    set later [lmap point $points { expr {[lindex $scan_point($point) 1] > 0 ? $point : [continue]} }]
    if {[llength $later]} {
      set cx [expr {[tcl::mathop::+ {*}[lmap point $later { lindex $scan_point($point) 2 }]] / [llength $later]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap point $later { lindex $scan_point($point) 3 }]] / [llength $later]}]
      set near [lsort -real -index 0 [lmap point $points {
        if {[lindex $scan_point($point) 1] != 0} continue
        list [expr {abs([lindex $scan_point($point) 2] - $cx) + abs([lindex $scan_point($point) 3] - $cy)}] $point
      }]]
      set last_rank [llength $clock_order]
      foreach item [lrange $near 0 2] {
        lset scan_point([lindex $item 1]) 1 $last_rank
      }
    }
    set point_xs [lmap point $points { lindex $scan_point($point) 2 }]
    switch $name {
      west {
        set start [list [$die xMin] ""]
        set finish [list [tcl::mathfunc::max {*}$point_xs] $edge_y]
      }
      east {
        set start [list [$die xMax] ""]
        set finish [list [tcl::mathfunc::min {*}$point_xs] $edge_y]
      }
      default {
        set start [list [tcl::mathfunc::min {*}$point_xs] $edge_y]
        set finish [list [tcl::mathfunc::max {*}$point_xs] $edge_y]
      }
    }
    if {$name in {west east}} { lappend side_ports "scan_in\[$chain\]" }
    set path [scan_path [nearest_first $points {*}$start] $start $finish]
    set cost [expr {$cost + [path_cost $path]}]
    set members [keep_off_clock_ends [lmap point $path { lindex $scan_point($point) 0 }] $no_end]
    if {[clock_root [[lindex $members 0] findITerm CLK]] ne [lindex $clock_order 0] ||
        [clock_root [[lindex $members end] findITerm CLK]] ne [lindex $clock_order 0]} {
      error "scan: top chain $chain does not begin and end on [lindex $clock_order 0]"
    }
    lassign [stitch_flops $members [port_net "scan_in\[$chain\]"] "scan_lockup_top_$chain"] net more
    incr latches $more
    drive_scan_out "scan_out\[$chain\]" $net
    lappend lengths [llength $members]
    incr chain
  }
  puts "scan: $total top flops in [llength $names] top chains of [lsort -unique -integer $lengths] flops and $exits exit segments of [lsort -unique -integer [dict values $exit_length]], $latches lockup latches"
  puts [format "scan: stitches add %.0f um of half perimeter, ports included" [um $cost]]
  return $side_ports
}
