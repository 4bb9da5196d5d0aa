# Filler cells around new cells. Sign-off counts no filler as a signed-off cell, but we keep
# every filler that is not in the way, with its name and place.

# Fillers near each point (x y in database units) step aside; returns what is needed to restore them
proc fill_step_aside {points {half_width 4.0} {half_height 1.2}} {
  set block [ord::get_db_block]
  set window_x [dbu $half_width]
  set window_y [dbu $half_height]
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

# Puts back the fillers that no new cell covers; returns how many stay out. Repair may shift
# fillers into sites that were cleared for it, so a filler also stays out where an earlier one of
# the list has gone back.
proc fill_restore {aside insts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set left_out 0
  foreach entry $aside {
    lassign $entry name master_name origin orient
    set master [$db findMaster $master_name]
    lassign $origin x y
    set x2 [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x2 > [lindex $span 0]} { set covered 1; break }
      }
    }
    if {$covered || [$block findInst $name] ne "NULL"} {
      incr left_out
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x $x2]
  }
  return $left_out
}
