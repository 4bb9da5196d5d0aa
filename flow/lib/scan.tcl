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

# Chain ordering
# A stitch from flop a to flop b costs what b's SI pin adds to the half perimeter of a's QN net,
# which already reaches a's own logic. A first path is improved by segment reversals (2-opt) and
# single-flop moves (or-opt), each taken only where it lowers that cost. The flops of a clock
# stay together, in the order of clock_order.
proc scan_points {flops clock_order} {
  global scan_point
  array unset scan_point
  set index 0
  foreach inst $flops {
    set clock [clock_root [$inst findITerm CLK]]
    set rank [lsearch $clock_order $clock]
    if {$rank < 0} { error "scan: [$inst getName] is clocked by '$clock'" }
    lassign [[$inst findITerm SI] getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set xs {}
    set ys {}
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        if {!$ok} {
          set box [[$iterm getInst] getBBox]
          set pin_x [$box xCenter]
          set pin_y [$box yCenter]
        }
        lappend xs $pin_x
        lappend ys $pin_y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {![llength $xs]} {
      lassign [[$inst findITerm QN] getAvgXY] ok pin_x pin_y
      set xs [list $pin_x]
      set ys [list $pin_y]
    }
    set scan_point($index) [list $inst $rank $x $y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    incr index
  }
  return $index
}

# Cost of the stitch from point a to point b (dbu); in and out are the chain's two ends. An end
# without x is a port that moves along the south edge to below its stage, so only its height
# counts; one without y moves along the west or east edge.
proc stitch_cost {a b} {
  global scan_point scan_end
  if {$a eq "in"} {
    lassign $scan_end(in) x y
    lassign $scan_point($b) - - bx by
    if {$x eq ""} { return [expr {abs($by - $y)}] }
    if {$y eq ""} { return [expr {abs($bx - $x)}] }
    return [expr {abs($bx - $x) + abs($by - $y)}]
  }
  if {$b eq "out"} {
    lassign $scan_end(out) x y
    lassign $scan_point($a) - - ax ay
    return [expr {abs($ax - $x) + abs($ay - $y)}]
  }
  lassign $scan_point($a) - - - - x0 x1 y0 y1
  lassign $scan_point($b) - - x y
  expr {max(0, $x - $x1) + max(0, $x0 - $x) + max(0, $y - $y1) + max(0, $y0 - $y)}
}

proc point_rank {point} {
  global scan_point
  if {$point eq "in"} { return -1 }
  if {$point eq "out"} { return 1000 }
  lindex $scan_point($point) 1
}

# Stitch costs along a tour, summed from its start forward and, for reversals, backward
proc path_sums {tour forward_name backward_name position_name} {
  upvar $forward_name forward $backward_name backward $position_name position
  set forward {0.0}
  set backward {0.0}
  set sum_forward 0.0
  set sum_backward 0.0
  set a [lindex $tour 0]
  set position($a) 0
  set k 1
  foreach b [lrange $tour 1 end] {
    set sum_forward [expr {$sum_forward + [stitch_cost $a $b]}]
    if {$a ne "in" && $b ne "out"} { set sum_backward [expr {$sum_backward + [stitch_cost $b $a]}] }
    lappend forward $sum_forward
    lappend backward $sum_backward
    set position($b) $k
    incr k
    set a $b
  }
}

# Up the west half of a column and down the east half, one clock after the other
proc column_path {points x0 x1} {
  global scan_point
  set middle [expr {($x0 + $x1) / 2.0}]
  set by_rank {}
  foreach point $points { dict lappend by_rank [point_rank $point] $point }
  set path {}
  foreach rank [lsort -integer [dict keys $by_rank]] {
    set up {}
    set down {}
    foreach point [dict get $by_rank $rank] {
      lassign $scan_point($point) - - x y
      if {$x < $middle} { lappend up [list $y $point] } else { lappend down [list $y $point] }
    }
    foreach item [concat [lsort -integer -index 0 $up] [lsort -integer -decreasing -index 0 $down]] {
      lappend path [lindex $item 1]
    }
  }
  return $path
}

# Improve a path over points (ranks in order) from the end at start to the end at finish
# ({x y} in dbu each)
proc scan_path {path start finish {neighbours 12}} {
  global scan_point scan_end
  set scan_end(in) $start
  set scan_end(out) $finish
  set points $path

  # Candidates: the cheapest successors and predecessors of each point
  foreach a $points {
    set successors {}
    set predecessors {}
    lassign $scan_point($a) - - ax ay
    foreach b $points {
      if {$b == $a} continue
      lassign $scan_point($b) - - bx by
      set near [expr {0.01 * (abs($ax - $bx) + abs($ay - $by))}]
      lappend successors [list [expr {[stitch_cost $a $b] + $near}] $b]
      lappend predecessors [list [expr {[stitch_cost $b $a] + $near}] $b]
    }
    set after($a) [lmap item [lrange [lsort -real -index 0 $successors] 0 [expr {$neighbours - 1}]] { lindex $item 1 }]
    set before($a) [lmap item [lrange [lsort -real -index 0 $predecessors] 0 [expr {$neighbours - 1}]] { lindex $item 1 }]
  }
  set from_start [lmap point $points { list [stitch_cost in $point] $point }]
  set after(in) [lmap item [lrange [lsort -real -index 0 $from_start] 0 [expr {$neighbours - 1}]] { lindex $item 1 }]

  # Local search on the path between its two ends, in sweeps until no move pays
  set tour [concat in $path out]
  set length [llength $tour]
  for {set sweep 0} {$sweep < 50} {incr sweep} {
    set moves 0
    path_sums $tour forward backward position

    # 2-opt: reverse tour(i+1..j) so that a = tour(i) is followed by c = tour(j)
    for {set i 0} {$i < $length - 2} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour [expr {$i + 1}]]
      foreach c $after($a) {
        set j $position($c)
        if {$j <= $i + 1} continue
        if {[point_rank $b] != [point_rank $c]} continue
        set d [lindex $tour [expr {$j + 1}]]
        set old [expr {[stitch_cost $a $b] + [lindex $forward $j] - [lindex $forward [expr {$i + 1}]] + [stitch_cost $c $d]}]
        set new [expr {[stitch_cost $a $c] + [lindex $backward $j] - [lindex $backward [expr {$i + 1}]] + [stitch_cost $b $d]}]
        if {$new < $old - 0.5} {
          set tour [concat [lrange $tour 0 $i] [lreverse [lrange $tour [expr {$i + 1}] $j]] [lrange $tour [expr {$j + 1}] end]]
          path_sums $tour forward backward position
          incr moves
          break
        }
      }
    }

    # or-opt: move v = tour(k) to just after one of its cheapest predecessors or just before one
    # of its cheapest successors
    for {set k 1} {$k < $length - 1} {incr k} {
      set v [lindex $tour $k]
      set p [lindex $tour [expr {$k - 1}]]
      set n [lindex $tour [expr {$k + 1}]]
      set removed [expr {[stitch_cost $p $v] + [stitch_cost $v $n] - [stitch_cost $p $n]}]
      if {$removed < 0.5} continue
      set rank [point_rank $v]
      set places {}
      foreach u $before($v) { lappend places $position($u) }
      foreach w $after($v) { lappend places [expr {$position($w) - 1}] }
      foreach i $places {
        if {$i == $k || $i == $k - 1} continue
        set u [lindex $tour $i]
        set w [lindex $tour [expr {$i + 1}]]
        if {[point_rank $u] > $rank || [point_rank $w] < $rank} continue
        set added [expr {[stitch_cost $u $v] + [stitch_cost $v $w] - [stitch_cost $u $w]}]
        if {$added < $removed - 0.5} {
          set tour [lreplace $tour $k $k]
          if {$i > $k} { incr i -1 }
          set tour [linsert $tour [expr {$i + 1}] $v]
          path_sums $tour forward backward position
          incr moves
          break
        }
      }
    }
    if {!$moves} break
  }
  lrange $tour 1 end-1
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

# Stitch the scan flops into chains of equal length, scan_in[i] to scan_out[i]. Each chain takes
# a column of the core with an equal share of the flops, west to east, and runs up it and back
# down, so that both of its ports sit on the south edge right below its ends. A lockup latch on
# the launching clock sits where a chain passes from one clock to another. The lockup latch at a
# copy's scan_out belongs to the top, so that the port is timed from a flop in every mode.
# A chain never ends on a flop that matches no_end (a synchronizer's first stage).
proc stitch_scan_chains {chains clock_order lockup_cell out_buffer {no_end {}}} {
  global scan_point
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set total [scan_points $flops $clock_order]
  set by_x {}
  for {set point 0} {$point < $total} {incr point} {
    lappend by_x [list [lindex $scan_point($point) 2] $point]
  }
  set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
  set edge_y [[$block getDieArea] yMin]

  set latches 0
  set lengths {}
  set cost 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set points [lrange $by_x $first $last]
    set x0 [lindex $scan_point([lindex $points 0]) 2]
    set x1 [lindex $scan_point([lindex $points end]) 2]
    set points [scan_path [column_path $points $x0 $x1] [list $x0 $edge_y] [list $x1 $edge_y]]
    set cost [expr {$cost + [path_cost $points]}]
    set members [lmap point $points { lindex $scan_point($point) 0 }]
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
  puts [format "scan: stitches add %.0f um of half perimeter, ports included" [um $cost]]
  return $lengths
}

proc path_cost {points} {
  set cost [stitch_cost in [lindex $points 0]]
  set a [lindex $points 0]
  foreach b [lrange $points 1 end] {
    set cost [expr {$cost + [stitch_cost $a $b]}]
    set a $b
  }
  expr {$cost + [stitch_cost $a out]}
}

# Each named port moves along the south edge to below the cell pin on its net (a load for an
# input, the driver for an output), on the nearest free track of layer, two tracks clear of
# every other pin
proc place_ports_below {names layer pitch offset} {
  set block [ord::get_db_block]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $names || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] > 0} continue
    dict set taken [expr {round(([um [$box xCenter]] - $offset) / $pitch)}] 1
  }
  set die_x1 [um [[$block getDieArea] xMax]]
  set moved 0.0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] == $output} { set pin $iterm }
    }
    if {$pin eq ""} { error "scan: no cell pin on the net of $name" }
    set want [expr {round(([um [[$pin getBBox] xCenter]] - $offset) / $pitch)}]
    set track ""
    for {set step 0} {$step < 2000 && $track eq ""} {incr step} {
      foreach candidate [list [expr {$want + $step}] [expr {$want - $step}]] {
        if {$track ne "" || $candidate < 2 || $offset + ($candidate + 2) * $pitch > $die_x1} continue
        if {![dict exists $taken [expr {$candidate - 1}]] && ![dict exists $taken $candidate] &&
            ![dict exists $taken [expr {$candidate + 1}]]} {
          set track $candidate
        }
      }
    }
    if {$track eq ""} { error "scan: no free track for $name" }
    dict set taken $track 1
    set x [expr {$offset + $track * $pitch}]
    set moved [expr {$moved + abs($x - [um [[$bterm getBBox] xCenter]])}]
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
  puts [format "scan: %d ports moved below their cells, %.0f um in all" [llength $names] $moved]
}

# Each named input port moves to the west or east edge, whichever is nearer its load, at the height
# of the load's pin, on the nearest free track of a horizontal layer, two tracks clear of its others
proc place_ports_beside {names layer pitch offset} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set taken {}
  set moved 0.0
  foreach name $names {
    set bterm [$block findBTerm $name]
    set pin ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} { set pin $iterm }
    }
    if {$pin eq ""} { error "scan: no load on the net of $name" }
    set box [$pin getBBox]
    set west [expr {[$box xCenter] - [$die xMin] < [$die xMax] - [$box xCenter]}]
    set edge_x [um [expr {$west ? [$die xMin] : [$die xMax]}]]
    set want [expr {round(([um [$box yCenter]] - $offset) / $pitch)}]
    set track ""
    for {set step 0} {$step < 2000 && $track eq ""} {incr step} {
      foreach candidate [list [expr {$want + $step}] [expr {$want - $step}]] {
        if {$track ne "" || $candidate < 2} continue
        if {![dict exists $taken $west,[expr {$candidate - 1}]] && ![dict exists $taken $west,$candidate] &&
            ![dict exists $taken $west,[expr {$candidate + 1}]]} {
          set track $candidate
        }
      }
    }
    if {$track eq ""} { error "scan: no free track for $name" }
    dict set taken $west,$track 1
    set y [expr {$offset + $track * $pitch}]
    set moved [expr {$moved + abs($edge_x - [um [$box xCenter]]) + abs($y - [um [$box yCenter]])}]
    place_pin -pin_name $name -layer $layer -location [list $edge_x [format %.3f $y]] -pin_size {0.192 0.032} -force_to_die_boundary
  }
  puts [format "scan: %d ports moved beside their loads on the west and east edges, %.0f um from them in all" [llength $names] $moved]
}
