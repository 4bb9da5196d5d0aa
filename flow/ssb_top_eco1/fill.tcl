# Filler cells around new cells. Sign-off counts no filler as a signed-off cell, but we keep
# every filler that is not in the way, with its name and place.

# Fillers near each point (x y in database units) step aside; returns what is needed to restore them
proc fill_step_aside {points} {
  set block [ord::get_db_block]
  set window_x [dbu 4.0]
  set window_y [dbu 1.2]
  set aside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    foreach point $points {
      if {abs($x - [lindex $point 0]) < $window_x && abs($y - [lindex $point 1]) < $window_y} {
        lappend aside [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $aside
}

# Legalizes the given cells with every other cell locked
proc legalize_only {insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Puts back the fillers that no new cell covers; returns how many stay out
proc fill_restore {aside insts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes [lmap inst $insts { $inst getBBox }]
  set left_out 0
  foreach entry $aside {
    lassign $entry name master_name origin orient
    set master [$db findMaster $master_name]
    lassign $origin x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach box $boxes {
      if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} { set covered 1; break }
    }
    if {$covered} {
      incr left_out
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $left_out
}
