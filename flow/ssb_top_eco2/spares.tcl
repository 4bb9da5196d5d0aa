# Edits of a metal-only ECO: spares taken and joined, chains and routing of the changed nets

set new_nets {}
set changed_nets {}
set free_spares [dict create]
set spare_gap [dict create]

proc new_net {name} {
  global block new_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
  }
  return $net
}

proc touched {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial]} { lappend changed_nets $net }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  touched [$iterm getNet]
  $iterm connect $net
  touched $net
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# Nets that carry the same signal as a net: the net and every net behind buffers on it
proc buffer_class {net} {
  set class [list $net]
  for {set index 0} {$index < [llength $class]} {incr index} {
    foreach iterm [[lindex $class $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL" && [lsearch -exact $class $out] < 0} { lappend class $out }
      }
    }
  }
  return $class
}

# Function of a master without its drive and threshold voltage
proc function_of {master_name} {
  if {![regexp {^(.*?)x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master_name -> function]} { return $master_name }
  return $function
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A spare is free while every input is on a spare tie net and no output drives a net
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { return 0 }
    }
  }
  return 1
}

proc collect_free_spares {} {
  global block free_spares
  set free_spares [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {![spare_is_free $inst]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
    incr count
  }
  if {$count == 0} { error "eco: the layout holds no free spare cell" }
  puts "eco: $count free spares of [dict size $free_spares] kinds"
}

# Truth table of a cell's output from its inputs' tables, or "" where an input has none
proc truth_table {function inputs tables} {
  set v [dict create]
  dict for {pin net} $inputs {
    if {![dict exists $tables $net]} { return "" }
    dict set v $pin [dict get $tables $net]
  }
  set m 0xFF
  switch -- $function {
    INV { set y [expr {~[dict get $v A]}] }
    BUF { set y [dict get $v A] }
    NAND2 { set y [expr {~([dict get $v A] & [dict get $v B])}] }
    NOR2 { set y [expr {~([dict get $v A] | [dict get $v B])}] }
    AND2 { set y [expr {[dict get $v A] & [dict get $v B]}] }
    OR2 { set y [expr {[dict get $v A] | [dict get $v B]}] }
    AND3 { set y [expr {[dict get $v A] & [dict get $v B] & [dict get $v C]}] }
    XNOR2 { set y [expr {~([dict get $v A] ^ [dict get $v B])}] }
    AOI21 { set y [expr {~(([dict get $v A1] & [dict get $v A2]) | [dict get $v B])}] }
    default { return "" }
  }
  return [expr {$y & $m}]
}

# Patch cells without the ones whose output no other cell or flop reads, nor the layout once the
# patch is joined (the nets given)
proc drop_unread {cells flops {kept_nets {}}} {
  while {1} {
    set read [dict create]
    foreach net $kept_nets { dict set read $net 1 }
    foreach entry [concat $cells $flops] {
      lassign $entry name master connections
      dict for {pin net} $connections {
        if {$pin ni {Y QN}} { dict set read $net 1 }
      }
    }
    set kept {}
    foreach entry $cells {
      set output [dict get [lindex $entry 2] Y]
      if {[dict exists $read $output] || [llength [$output getITerms]] || [llength [$output getBTerms]]} { lappend kept $entry }
    }
    if {[llength $kept] == [llength $cells]} { return $cells }
    puts "eco: [expr {[llength $cells] - [llength $kept]}] patch cells dropped, since nothing reads them"
    set cells $kept
  }
}

# A signed-off cell of the same function on the same inputs, or NULL
proc layout_twin {master inputs} {
  set first [lindex [dict values $inputs] 0]
  foreach net [buffer_class $first] {
    foreach iterm [$net getITerms] {
      set candidate [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$candidate getName]]} continue
      if {[function_of [[$candidate getMaster] getName]] ne [function_of $master]} continue
      set same 1
      dict for {pin input} $inputs {
        set other [$candidate findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [lsearch -exact [buffer_class $input] [$other getNet]] < 0} {
          set same 0
          break
        }
      }
      if {$same} { return $candidate }
    }
  }
  return NULL
}

# Each unplaced patch cell moves to the mean of its fixed and peer places, some rounds
proc settle {patch fixed peers place_name assigned_name} {
  upvar $place_name place $assigned_name assigned
  for {set round 0} {$round < 20} {incr round} {
    foreach entry $patch {
      set name [lindex $entry 0]
      if {[dict exists $assigned $name]} continue
      set points [dict get $fixed $name]
      foreach peer [dict get $peers $name] { lappend points [dict get $place $peer] }
      if {[llength $points]} { dict set place $name [mean_point $points] }
    }
  }
}

# Layout places on each patch cell's nets (the driver alone for a net of many pins, so that a
# cone stays by the register it reads), and the patch cells that share a net with it
proc patch_graph {patch fixed_name peers_name} {
  upvar $fixed_name fixed $peers_name peers
  set fixed [dict create]
  set peers [dict create]
  set on_net [dict create]
  foreach entry $patch {
    lassign $entry name master connections
    dict for {pin net} $connections { dict lappend on_net $net $name }
  }
  foreach entry $patch {
    lassign $entry name master connections
    set points {}
    set others {}
    dict for {pin net} $connections {
      foreach other [dict get $on_net $net] { if {$other ne $name} { lappend others $other } }
      if {[$net isSpecial]} continue
      if {[llength [$net getITerms]] > 12} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} { lappend points [location [$driver getInst]] }
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} { lappend points [location [$iterm getInst]] }
      }
    }
    dict set fixed $name $points
    dict set peers $name [lsort -unique $others]
  }
}

# Where the clusters near a change run out of a kind, the cell is made of other spare kinds,
# a larger gate with inputs joined or two gates. Each way names its parts' masters and their pins'
# sources (the cell's own pins, its output Y, or the new nets t0 and t1), in order of preference.
set spare_substitutes {
  INV {
    {{NAND2x1 {A A B A Y Y}}}
    {{NOR2x1 {A A B A Y Y}}}
    {{AOI21x1 {A1 A A2 A B A Y Y}}}
  }
  AND2 {
    {{AND3x1 {A A B A C B Y Y}}}
    {{AND4x1 {A A B A C B D B Y Y}}}
    {{AO32x1 {A1 A A2 B A3 B B1 A B2 B Y Y}}}
    {{NAND2x1 {A A B B Y t0}} {INVx1 {A t0 Y Y}}}
  }
  OR2 {
    {{AO32x1 {A1 A A2 A A3 A B1 B B2 B Y Y}}}
    {{OA222x2 {A1 A A2 B B1 A B2 B C1 A C2 B Y Y}}}
    {{AO331x1 {A1 A A2 A A3 A B1 B B2 B B3 B C B Y Y}}}
    {{NOR2x1 {A A B B Y t0}} {INVx1 {A t0 Y Y}}}
  }
  NAND2 {
    {{AND2x2 {A A B B Y t0}} {INVx1 {A t0 Y Y}}}
    {{AND3x1 {A A B A C B Y t0}} {INVx1 {A t0 Y Y}}}
  }
  NOR2 {
    {{AOI21x1 {A1 A A2 A B B Y Y}}}
    {{OR2x2 {A A B B Y t0}} {INVx1 {A t0 Y Y}}}
  }
  AOI21 {
    {{AND2x2 {A A1 B A2 Y t0}} {NOR2x1 {A t0 B B Y Y}}}
    {{AO32x1 {A1 A1 A2 A2 A3 A2 B1 B B2 B Y t0}} {INVx1 {A t0 Y Y}}}
  }
  AND3 {
    {{AND4x1 {A A B B C C D C Y Y}}}
    {{AND2x2 {A A B B Y t0}} {AND2x2 {A t0 B C Y Y}}}
  }
  AND4 {
    {{AND3x1 {A A B B C C Y t0}} {AND2x2 {A t0 B D Y Y}}}
    {{AND2x2 {A A B B Y t0}} {AND2x2 {A C B D Y t1}} {AND2x2 {A t0 B t1 Y Y}}}
  }
  AO32 {
    {{AND3x1 {A A1 B A2 C A3 Y t0}} {AND2x2 {A B1 B B2 Y t1}} {OR2x2 {A t0 B t1 Y Y}}}
  }
}

# The first way to make a cell whose parts all have free spares within the reach of a point
proc substitute {entry point} {
  global spare_substitutes free_spares spare_reach
  lassign $entry name master connections
  set function [function_of $master]
  if {![dict exists $spare_substitutes $function]} { return {} }
  foreach way [dict get $spare_substitutes $function] {
    set needed [dict create]
    foreach part $way { dict incr needed [lindex $part 0]_ASAP7_75t_R }
    set fits 1
    dict for {kind count} $needed {
      set near 0
      if {[dict exists $free_spares $kind]} {
        foreach inst [dict get $free_spares $kind] {
          if {[um [distance [location $inst] $point]] <= $spare_reach} { incr near }
        }
      }
      if {$near < $count} { set fits 0 }
    }
    if {!$fits} continue
    set nets [dict merge $connections [dict create t0 [new_net ${name}_t0] t1 [new_net ${name}_t1]]]
    set parts {}
    set index 0
    foreach part $way {
      lassign $part kind pins
      set wiring {}
      foreach {pin source} $pins { dict set wiring $pin [dict get $nets $source] }
      lappend parts [list ${name}_[incr index] ${kind}_ASAP7_75t_R $wiring]
    }
    return $parts
  }
  return {}
}

# The nearest free spare of a master to a point: the instance and its distance, or NULL beyond
# the reach
proc find_spare {master point} {
  global free_spares spare_reach
  set best NULL
  set best_gap inf
  if {[dict exists $free_spares $master]} {
    foreach inst [dict get $free_spares $master] {
      set gap [distance [location $inst] $point]
      if {$gap < $best_gap} { set best $inst; set best_gap $gap }
    }
  }
  if {$best eq "NULL" || [um $best_gap] > $spare_reach} { return [list NULL $best_gap] }
  return [list $best $best_gap]
}

proc claim_spare {inst} {
  global free_spares
  set master [[$inst getMaster] getName]
  dict set free_spares $master [lsearch -all -inline -exact -not [dict get $free_spares $master] $inst]
}

# The nearest free spare of a master to a point, taken from the free list
proc nearest_spare {master point} {
  global spare_reach
  lassign [find_spare $master $point] best gap
  if {$best eq "NULL"} {
    error [format "eco: no free %s is left within the reach of %.1f um" $master $spare_reach]
  }
  claim_spare $best
  return [list $best $gap]
}

# Patch cells (name, master, pin to net) onto spares: returns the patch as mapped (with any
# substitutes) and its names to spare instances
proc map_onto_spares {patch} {
  global spare_gap status_register substituted
  set substituted {}
  patch_graph $patch fixed peers
  set place [dict create]
  foreach entry $patch {
    set name [lindex $entry 0]
    set points [dict get $fixed $name]
    if {![llength $points]} { set points [list [location $status_register]] }
    dict set place $name [mean_point $points]
  }
  set assigned [dict create]
  settle $patch $fixed $peers place assigned

  # Flops first, then the gates in cone order
  set order {}
  foreach entry $patch { if {[string match SDF* [lindex $entry 1]]} { lappend order $entry } }
  foreach entry $patch { if {![string match SDF* [lindex $entry 1]]} { lappend order $entry } }
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [lindex $order $index] name master connections
    set points [dict get $fixed $name]
    foreach peer [dict get $peers $name] { lappend points [dict get $place $peer] }
    set target [expr {[llength $points] ? [mean_point $points] : [dict get $place $name]}]
    lassign [find_spare $master $target] spare gap
    if {$spare eq "NULL"} {
      set parts [substitute [lindex $order $index] $target]
      if {![llength $parts]} { nearest_spare $master $target }
      lappend substituted "$name ([function_of $master])"
      set order [lreplace $order $index $index {*}$parts]
      set patch [concat [lsearch -all -inline -not -index 0 $patch $name] $parts]
      patch_graph $patch fixed peers
      foreach part $parts { dict set place [lindex $part 0] [dict get $place $name] }
      dict unset place $name
      incr index -1
      continue
    }
    claim_spare $spare
    dict set assigned $name $spare
    dict set spare_gap $name $gap
    dict set place $name [location $spare]
    settle $patch $fixed $peers place assigned
  }
  return [list $patch $assigned]
}

# A spare's inputs come off their ties, and the pins given join their nets
proc take_spare {inst connections} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touched [$iterm getNet]
      $iterm disconnect
    }
  }
  dict for {pin net} $connections { connect $inst $pin $net }
  $inst setDoNotTouch $kept
}

# Back from a port through repeaters: the element that drives it, and the repeater input that the
# path enters from that element's net
proc scan_source {net} {
  set entry NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list NULL $entry] }
    set inst [$driver getInst]
    if {![is_repeater $inst] && ![regexp {^INV} [[$inst getMaster] getName]]} { return [list $driver $entry] }
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
}

proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

# A copy chain with an exit segment ends on a top flop ahead of the scan_out port buffer; those
# below the longest chain take the used spare flops, nearest first, each between the segment's
# last flop and the port buffer in the order of the shortest path
proc join_chains {registers chains_file longest} {
  global block
  set part_lengths [dict create]
  set file [open $chains_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain \S+ in scan_in\[([0-9]+)\] out \S+ length ([0-9]+)} $line -> index length]} {
      dict set part_lengths $index $length
    }
  }
  close $file
  set copy_chains [scan_chain_count ssb_part]
  if {[dict size $part_lengths] != $copy_chains} { error "eco: [dict size $part_lengths] partition chains read, $copy_chains expected" }

  set copies 0
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "ssb_part"} { incr copies } }
  set room {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    if {$chain >= $copies * $copy_chains} continue
    lassign [scan_source [$bterm getNet]] driver entry
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    set count 0
    set flop [$driver getInst]
    while {[string match SDFH* [[$flop getMaster] getName]]} {
      incr count
      lassign [scan_source [[$flop findITerm SI] getNet]] previous -
      if {$previous eq "NULL"} { error "eco: chain $chain breaks behind [$flop getName]" }
      set flop [$previous getInst]
    }
    set length [expr {[dict get $part_lengths [expr {$chain % $copy_chains}]] + $count}]
    if {$length < $longest} {
      lappend room [list $chain [expr {$longest - $length}] $driver $entry $length]
    }
  }
  puts "eco: [llength $room] exit segments with room: [join [lmap r $room {format {%d (%d)} [lindex $r 0] [lindex $r 4]}] {, }]"

  set pairs {}
  dict for {name inst} $registers {
    foreach entry $room {
      lappend pairs [list [distance [location $inst] [location [[lindex $entry 2] getInst]]] $name [lindex $entry 0]]
    }
  }
  set assigned [dict create]
  set free [dict create]
  foreach entry $room { dict set free [lindex $entry 0] [lindex $entry 1] }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap name chain
    if {[dict exists $assigned $name] || [dict get $free $chain] == 0} continue
    dict set assigned $name $chain
    dict incr free $chain -1
  }
  if {[dict size $assigned] != [dict size $registers]} { error "eco: the chains have no room for [expr {[dict size $registers] - [dict size $assigned]}] flops" }

  foreach entry $room {
    lassign $entry chain - driver entry_iterm length
    set members [lmap {name target} $assigned { expr {$target == $chain ? $name : [continue]} }]
    if {[llength $members] == 0} continue
    set start [location [$driver getInst]]
    set finish [location [$entry_iterm getInst]]
    set best {}
    set best_length inf
    foreach order [permutations $members] {
      set point $start
      set total 0
      foreach name $order {
        set here [location [dict get $registers $name]]
        set total [expr {$total + [distance $point $here]}]
        set point $here
      }
      set total [expr {$total + [distance $point $finish]}]
      if {$total < $best_length} { set best $order; set best_length $total }
    }
    set net [$driver getNet]
    foreach name $best {
      set inst [dict get $registers $name]
      connect $inst SI $net
      set net [[$inst findITerm QN] getNet]
    }
    touched [$entry_iterm getNet]
    $entry_iterm disconnect
    $entry_iterm connect $net
    touched $net
    puts [format "eco: chain %d, %d to %d flops: %s" $chain $length [expr {$length + [llength $best]}] \
      [join [lmap name $best {format "%s (%s)" $name [[dict get $registers $name] getName]}] {, }]]
  }
}

# Every used spare has all its inputs on the patch's nets
proc check_used_spares {} {
  global block
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_} [$inst getName]] || [string match *_tie_* [$inst getName]] || [spare_is_free $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [string match spare_*_low_* [$net getName]]} {
        error "eco: used spare [$inst getName] has [[$iterm getMTerm] getName] open or tied"
      }
    }
  }
}

# The changed nets lose their wires and are routed again; the router's markers are routed again
# on fresh guides
proc route_changed_nets {report} {
  global changed_nets
  check_used_spares
  set nets [lsort -unique $changed_nets]
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $report
  global_connect

  drt::check_drc -output_file $report.check
  set file [open $report.check]
  set text [read $file]
  close $file
  set marked {}
  foreach name [lsort -unique [regexp -all -inline -line {net:[^ ]+} $text]] {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend marked $net }
  }
  puts "eco: [regexp -all -line {^violation type:} $text] markers after routing, [llength $marked] signal nets in them"
  if {[llength $marked]} {
    global_route -start_incremental
    foreach net $marked {
      touched $net
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report.reroute
    global_connect
    drt::check_drc -output_file $report.check
    set file [open $report.check]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$markers} { error "eco: $markers markers are left after routing again" }
  }
}
