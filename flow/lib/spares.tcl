# Spare cells for metal-only changes: clusters beside the units' flops, inputs tied low, outputs open

# One cluster, the same at both levels: release 1.2's cone kinds, the universal gates that a synthesis
# onto these kinds leans on (at x1, since they drive wires between clusters), repair cells and scan flops
set spare_mix {
  SDFHx1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 3
  AND2x2_ASAP7_75t_R 2 AND3x1_ASAP7_75t_R 2 AND4x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 2 AO331x1_ASAP7_75t_R 1 OA222x2_ASAP7_75t_R 1
  OA331x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24

# Flop places of each unit, in um. A unit is a list of instance name patterns, and a flop belongs
# to the first unit that one of its patterns matches.
proc unit_flop_points {units} {
  set points [dict create]
  for {set unit 0} {$unit < [llength $units]} {incr unit} { dict set points $unit {} }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set name [$inst getName]
    for {set unit 0} {$unit < [llength $units]} {incr unit} {
      set hit 0
      foreach pattern [lindex $units $unit] {
        if {[string match $pattern $name]} { set hit 1 }
      }
      if {$hit} {
        set box [$inst getBBox]
        dict lappend points $unit [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        break
      }
    }
  }
  return $points
}

# k-means centres of a point list, from seeds spread along x, so that a rerun gives the same places
proc cluster_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {$n} { lset centres $i [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
  }
  return $centres
}

# Cluster places: round(flops / flops_per_cluster) of them for each unit, at least one, at the
# k-means centres of its flops. Places closer than merge_distance join at their mean.
proc spare_places {units flops_per_cluster merge_distance} {
  set places {}
  dict for {unit points} [unit_flop_points $units] {
    if {![llength $points]} { error "spares: no flop matches the unit {[lindex $units $unit]}" }
    set count [expr {max(1, round([llength $points] / double($flops_per_cluster)))}]
    foreach centre [cluster_centres $points $count] { lappend places $centre }
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $places] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $places] && !$merged} {incr j} {
        lassign [lindex $places $i] xi yi
        lassign [lindex $places $j] xj yj
        if {abs($xi - $xj) + abs($yi - $yj) < $merge_distance} {
          set places [lreplace $places $j $j]
          lset places $i [list [expr {($xi + $xj) / 2}] [expr {($yi + $yj) / 2}]]
          set merged 1
        }
      }
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $places]]
}

# A point in the core outside every macro or block (with its halo), moved to the nearest edge
proc free_point {x y halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 2.0), [um [$core xMax]] - 6.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 2.0)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo - 6.0}]
    set x1 [expr {[um [$box xMax]] + $halo + 2.0}]
    set y0 [expr {[um [$box yMin]] - $halo - 2.0}]
    set y1 [expr {[um [$box yMax]] + $halo + 1.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
  }
  return [list $x $y]
}

# One cluster: the mix (cell and count pairs) in rows of about row_width um from (x, y), for the
# legalizer, and tie cells that each hold at most tie_fanout inputs low. Gates and ties are
# dont_touch; the flops are not, since a dont_touch flop stops the tree builder.
proc add_spare_cluster {index x y mix tie_cell tie_fanout {row_width 4.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_%02d" $index]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set cells {}
  set cx $x
  set cy $y
  foreach {cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    set kind [lindex [split $cell _] 0]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      if {$cx + [um [$master getWidth]] > $x + $row_width} {
        set cx $x
        set cy [expr {$cy + $row_height}]
      }
      $inst setLocation [dbu $cx] [dbu $cy]
      $inst setPlacementStatus PLACED
      set cx [expr {$cx + [um [$master getWidth]]}]
      lappend cells $inst
    }
  }

  set tie_master [$db findMaster $tie_cell]
  if {$tie_master eq "NULL"} { error "spares: no cell $tie_cell" }
  set ties 0
  set held $tie_fanout
  set net NULL
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$held == $tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
        $tie setLocation [dbu $cx] [dbu $cy]
        $tie setPlacementStatus PLACED
        set cx [expr {$cx + [um [$tie_master getWidth]]}]
        set net [odb::dbNet_create $block ${prefix}_low_$ties]
        foreach output [$tie getITerms] {
          if {[$output isOutputSignal]} { $output connect $net }
        }
        $tie setDoNotTouch 1
        incr ties
        set held 0
      }
      $iterm connect $net
      incr held
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  return [list [llength $cells] $ties]
}

# Every cluster of a level, with a line a cluster for the log
proc add_spare_cells {places mix tie_cell tie_fanout halo} {
  set index 0
  set total 0
  foreach place $places {
    lassign [free_point {*}$place $halo] x y
    lassign [add_spare_cluster $index $x $y $mix $tie_cell $tie_fanout] cells ties
    puts [format "spares: cluster %02d at %.1f %.1f um (flops' centre %.1f %.1f), %d cells and %d ties" \
      $index $x $y {*}$place $cells $ties]
    incr total [expr {$cells + $ties}]
    incr index
  }
  puts "spares: $index clusters, $total cells"
}

# The tie of each IDCODE version pair that drives nothing goes beside the one that drives the bit,
# so that a metal change can move the bit between them over a short wire
proc place_version_ties {pattern} {
  set block [ord::get_db_block]
  set pairs 0
  foreach high [$block getInsts] {
    if {![string match $pattern [$high getName]] || ![string match *u_tie_high [$high getName]]} continue
    set low [$block findInst [string range [$high getName] 0 end-4]low]
    if {$low eq "NULL"} { error "spares: [$high getName] has no low partner" }
    set driving {}
    foreach inst [list $high $low] {
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set loaded 1 }
      }
      if {$loaded} { lappend driving $inst }
      $inst setDoNotTouch 1
    }
    if {[llength $driving] != 1} { error "spares: [$high getName] and its partner drive [llength $driving] bits, not one" }
    set used [lindex $driving 0]
    set free [expr {$used eq $high ? $low : $high}]
    set box [$used getBBox]
    $free setLocation [$box xMax] [$box yMin]
    $free setPlacementStatus PLACED
    incr pairs
  }
  if {$pairs == 0} { error "spares: no IDCODE version ties match $pattern" }
  puts "spares: $pairs IDCODE version tie pairs placed side by side"
}
