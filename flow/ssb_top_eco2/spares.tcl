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

# Nets of a signal's tree in the layout, each with its polarity against the first: a buffer
# keeps it and an inverter turns it
proc signal_tree {net} {
  set tree [list [list $net 0]]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] current polarity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
      if {[is_repeater $inst]} {
        set turn 0
      } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
        set turn 1
      } else {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output eq "NULL" || [dict exists $seen $output]} continue
      dict set seen $output 1
      lappend tree [list $output [expr {$polarity ^ $turn}]]
    }
  }
  return $tree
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

# Free spares by master, and the centre of each cluster's cells
proc collect_free_spares {} {
  global block free_spares spare_centres
  set free_spares [dict create]
  set places [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] || [string match *_tie_* [$inst getName]]} continue
    dict lappend places $cluster [location $inst]
    if {![spare_is_free $inst]} continue
    dict lappend free_spares [[$inst getMaster] getName] $inst
    incr count
  }
  if {$count == 0} { error "eco: the layout holds no free spare cell" }
  set spare_centres [dict create]
  dict for {cluster points} $places { dict set spare_centres $cluster [mean_point $points] }
  puts "eco: $count free spares of [dict size $free_spares] kinds in [dict size $spare_centres] clusters"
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
    {{OA222x2 {A1 A A2 B B1 A B2 B C1 A C2 B Y t0}} {INVx1 {A t0 Y Y}}}
    {{AO331x1 {A1 A A2 A A3 A B1 B B2 B B3 B C B Y t0}} {INVx1 {A t0 Y Y}}}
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

# Cluster of a spare, from its name
proc spare_cluster {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

# Free spares of a cluster, counted by master
proc cluster_counts {cluster} {
  global free_spares
  set counts [dict create]
  dict for {master insts} $free_spares {
    foreach inst $insts {
      if {[spare_cluster $inst] eq $cluster} { dict incr counts $master }
    }
  }
  return $counts
}

# Ways to make a cell, each a list of part masters: its own master, then the substitutes
proc cell_ways {master} {
  global spare_substitutes
  set ways [list [list $master]]
  set function [function_of $master]
  if {[dict exists $spare_substitutes $function]} {
    foreach way [dict get $spare_substitutes $function] {
      lappend ways [lmap part $way { format %s_ASAP7_75t_R [lindex $part 0] }]
    }
  }
  return $ways
}

# The first way whose parts the counts hold, taken off the counts: its index, or -1
proc take_way {ways counts_name} {
  upvar $counts_name counts
  for {set index 0} {$index < [llength $ways]} {incr index} {
    set left $counts
    set fits 1
    foreach master [lindex $ways $index] {
      if {![dict exists $left $master] || [dict get $left $master] == 0} {
        set fits 0
        break
      }
      dict incr left $master -1
    }
    if {$fits} {
      set counts $left
      return $index
    }
  }
  return -1
}

# The nearest free spare of a master in a cluster to a point
proc nearest_in {master cluster point} {
  global free_spares
  set best NULL
  set best_gap inf
  foreach inst [dict get $free_spares $master] {
    if {[spare_cluster $inst] ne $cluster} continue
    set gap [distance [location $inst] $point]
    if {$gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} { error "eco: cluster $cluster has no free $master" }
  return $best
}

# Gates of the cone behind a net, inputs first, back to the patch's flops and the layout
proc cone_walk {net drivers cells order_name} {
  upvar $order_name order
  if {![dict exists $drivers $net]} return
  set name [dict get $drivers $net]
  lassign [dict get $cells $name] - master connections
  if {[string match SDF* $master] || $name in $order} return
  dict for {pin input} $connections {
    if {$pin ni {Y QN}} { cone_walk $input $drivers $cells order }
  }
  lappend order $name
}

# Nets that enter a cone from outside: layout nets and patch flops' outputs
proc cone_sources {net gates cells drivers} {
  set sources {}
  if {![dict exists $drivers $net] || [dict get $drivers $net] ni $gates} { lappend sources $net }
  foreach name $gates {
    dict for {pin input} [lindex [dict get $cells $name] 2] {
      if {$pin in {Y QN}} continue
      if {[dict exists $drivers $input] && [dict get $drivers $input] in $gates} continue
      if {$input ni $sources} { lappend sources $input }
    }
  }
  return $sources
}

# A layout net's pull on a cone: the cycle over what is left of it once the signal has arrived,
# counted from the start of its worst path, at most 10. A register output weighs 1, and the late
# end of a long path weighs more, so that its cone lies close to it.
set source_weights [dict create]
proc source_weight {net} {
  global source_weights cycle
  if {[dict exists $source_weights $net]} { return [dict get $source_weights $net] }
  set weight 1.0
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[llength $pin]} {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
      if {$path ne "NULL"} {
        set used [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set weight [expr {min(10.0, $cycle / max($cycle - $used, $cycle / 10.0))}]
      }
    }
  }
  dict set source_weights $net $weight
  return $weight
}

# Place and cluster of a copy, by its output part's spare
proc copy_place {copy_list copy} {
  location [lindex [lindex [lindex $copy_list $copy] 2] end 2]
}

proc copy_cluster {copy_list copy} {
  spare_cluster [lindex [lindex [lindex $copy_list $copy] 2] end 2]
}

# Inputs of a gate that would come from outside a cluster if the gate had a copy there: patch
# nets from another cluster's flop or copy, and layout nets whose driver lies nearer the gate's
# other copy (at place)
proc remote_inputs {gate cluster place cells drivers copies copy_list flop_cluster} {
  global spare_centres
  set centre [dict get $spare_centres $cluster]
  set remote 0
  dict for {pin net} [lindex [dict get $cells $gate] 2] {
    if {$pin eq "Y"} continue
    if {[dict exists $drivers $net]} {
      set source [dict get $drivers $net]
      if {[dict exists $copies $source $cluster]} {
        if {[copy_cluster $copy_list [dict get $copies $source $cluster]] ne $cluster} { incr remote }
      } elseif {![dict exists $flop_cluster $source] || [dict get $flop_cluster $source] ne $cluster} {
        incr remote
      }
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set point [location [$driver getInst]]
    if {[distance $point $centre] > [distance $point $place]} { incr remote }
  }
  return $remote
}

# Cluster whose centre is nearest a point
proc nearest_cluster {point} {
  global spare_centres
  set best ""
  set best_gap inf
  dict for {cluster centre} $spare_centres {
    set gap [distance $centre $point]
    if {$gap < $best_gap} {
      set best $cluster
      set best_gap $gap
    }
  }
  return $best
}

# Clusters that a gate's inputs come from, as a cone in a cluster sees them: a patch flop's
# cluster, the cluster of the copy that serves the cone, or the cluster nearest a layout driver.
# The reset nets are left out, since each spare pin takes the reset from the tree net nearest it.
proc input_clusters {gate cluster cells drivers copies copy_list flop_cluster} {
  global reset_nets
  set found {}
  dict for {pin net} [lindex [dict get $cells $gate] 2] {
    if {$pin eq "Y" || [dict exists $reset_nets $net]} continue
    if {[dict exists $drivers $net]} {
      set source [dict get $drivers $net]
      if {[dict exists $flop_cluster $source]} {
        set home [dict get $flop_cluster $source]
      } elseif {[dict exists $copies $source $cluster]} {
        set home [copy_cluster $copy_list [dict get $copies $source $cluster]]
      } else {
        set home $cluster
      }
    } else {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set home [nearest_cluster [location [$driver getInst]]]
    }
    if {$home ni $found} { lappend found $home }
  }
  return $found
}

proc weighted_mean {points} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach entry $points {
    lassign $entry point weight
    set x [expr {$x + $weight * [lindex $point 0]}]
    set y [expr {$y + $weight * [lindex $point 1]}]
    set total [expr {$total + $weight}]
  }
  list [expr {$x / $total}] [expr {$y / $total}]
}

# Patch cells (name, master, pin to net) onto spares a cone at a time: returns the patch as
# mapped and its names to spare instances. A cone is the fan-in of a patch flop, or of a patch net
# that a layout pin will read (outputs gives net and instance pairs). Each cone takes the cluster
# nearest its anchor, the mean of its sources and loads weighted as above, that has a free flop
# for it, and its gates take that cluster's spares. Flops whose cones read each other take their
# clusters together, and a gate whose inputs all come from one other cluster is made there. A
# gate that the cone shares with a cone of another cluster gets a copy there only where all its
# inputs are there already, since only then does the copy save a wire between clusters;
# otherwise the cone reads the other copy. A gate whose kinds have run out in the cluster is the
# nearest other copy of it, or is made in the nearest cluster that has its kinds.
proc map_onto_spares {patch outputs} {
  global spare_gap spare_centres spare_reach substituted status_register spare_substitutes reset_nets
  set substituted {}

  # Drivers and readers of the patch's nets
  set cells [dict create]
  set drivers [dict create]
  set readers [dict create]
  foreach entry $patch {
    lassign $entry name master connections
    dict set cells $name $entry
    dict for {pin net} $connections {
      if {$pin in {Y QN}} {
        dict set drivers $net $name
      } else {
        dict lappend readers $net $name
      }
    }
  }

  # Cones, most critical first (their latest source), in the patch's order between equals
  set ranked {}
  set index 0
  set ends {}
  foreach entry $patch {
    lassign $entry name master connections
    if {[string match SDF* $master]} { lappend ends [list $name [dict get $connections D] NULL] }
  }
  foreach {net load} $outputs { lappend ends [list "" $net $load] }
  foreach end $ends {
    lassign $end flop net load
    set gates {}
    cone_walk $net $drivers $cells gates
    set weight 1.0
    foreach source [cone_sources $net $gates $cells $drivers] {
      if {![dict exists $drivers $source]} { set weight [expr {max($weight, [source_weight $source])}] }
    }
    lappend ranked [list [format %.2f $weight] [incr index] $flop $net $load $gates]
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -integer -index 1 $ranked]]

  # Groups: flops whose cones read each other's outputs, as a counter's bits do
  set reads [dict create]
  foreach cone $ranked {
    lassign $cone - - flop net - gates
    set read {}
    foreach source [cone_sources $net $gates $cells $drivers] {
      if {[dict exists $drivers $source] && [dict get $drivers $source] ne $flop} { lappend read [dict get $drivers $source] }
    }
    dict set reads $flop [lsort -unique $read]
  }
  set group_of [dict create]
  dict for {flop read} $reads {
    if {$flop eq ""} continue
    set seen $read
    for {set index 0} {$index < [llength $seen]} {incr index} {
      set next [lindex $seen $index]
      if {![dict exists $reads $next]} continue
      foreach other [dict get $reads $next] { if {$other ni $seen} { lappend seen $other } }
    }
    dict set group_of $flop $seen
  }
  dict for {flop seen} $group_of {
    set members [list $flop]
    foreach other $seen {
      if {$other ne $flop && $flop in [dict get $group_of $other]} { lappend members $other }
    }
    dict set group_of $flop $members
  }

  # Order: by weight, but a register's cone waits for the patch flops that it reads outside its
  # group, and a group's cones go together. A cone with a layout load goes by its weight alone.
  set order {}
  set mapped_flops {}
  set pending $ranked
  while {[llength $pending]} {
    set pick 0
    for {set index 0} {$index < [llength $pending]} {incr index} {
      lassign [lindex $pending $index] - - flop - load
      if {$load ne "NULL"} {
        set pick $index
        break
      }
      set ready 1
      foreach other [dict get $reads $flop] {
        if {$other ni [dict get $group_of $flop] && $other ni $mapped_flops} { set ready 0 }
      }
      if {$ready} {
        set pick $index
        break
      }
    }
    set flop [lindex $pending $pick 2]
    set members [expr {$flop eq "" ? {} : [dict get $group_of $flop]}]
    set kept {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set cone [lindex $pending $index]
      if {$index == $pick || ([lindex $cone 2] ne "" && [lindex $cone 2] in $members)} {
        lappend order $cone
        if {[lindex $cone 2] ne ""} { lappend mapped_flops [lindex $cone 2] }
      } else {
        lappend kept $cone
      }
    }
    set pending $kept
  }

  # Copies of the gates: gate to cluster to copy, and each copy's gate, the cluster whose copies
  # feed it, its parts (master, pins from the gate's pins, spare) and its anchor
  set copies [dict create]
  set copy_list {}
  set assigned [dict create]
  set flop_cluster [dict create]
  set end_copy [dict create]
  set group_cluster [dict create]
  foreach cone $order {
    lassign $cone weight - flop net load gates
    set title [expr {$flop ne "" ? $flop : "[$net getName] into [$load getName]"}]

    # Anchor: sources, the loads that are placed by now, and a layout load at the cone's weight
    set points {}
    foreach source [cone_sources $net $gates $cells $drivers] {
      if {[dict exists $drivers $source]} {
        set source_flop [dict get $drivers $source]
        if {[dict exists $assigned $source_flop]} { lappend points [list [location [dict get $assigned $source_flop]] 1.0] }
        continue
      }
      if {[dict exists $reset_nets $source]} continue
      set driver [driver_of $source]
      if {$driver ne "NULL"} { lappend points [list [location [$driver getInst]] [source_weight $source]] }
    }
    if {$load ne "NULL"} { lappend points [list [location $load] $weight] }
    if {$flop ne ""} {
      set output [dict get [lindex [dict get $cells $flop] 2] QN]
      if {[dict exists $readers $output]} {
        foreach reader [dict get $readers $output] {
          if {![dict exists $copies $reader]} continue
          foreach copy [lsort -unique [dict values [dict get $copies $reader]]] {
            lappend points [list [copy_place $copy_list $copy] 1.0]
          }
        }
      }
    }
    set anchor [expr {[llength $points] ? [weighted_mean $points] : [location $status_register]}]

    # A group's clusters are chosen together when its first cone comes: the nearest to the
    # group's layout sources that have free flops, each taking as many of its flops as it can
    # in the order of their cones, so that the nearest holds most of the shared gates
    if {$flop ne "" && [llength [dict get $group_of $flop]] > 1 && ![dict exists $group_cluster $flop]} {
      set members [lmap other $order { expr {[lindex $other 2] in [dict get $group_of $flop] ? [lindex $other 2] : [continue]} }]
      set points {}
      foreach other $order {
        if {[lindex $other 2] ni $members} continue
        foreach source [cone_sources [lindex $other 3] [lindex $other 5] $cells $drivers] {
          if {[dict exists $drivers $source] || [dict exists $reset_nets $source]} continue
          set driver [driver_of $source]
          if {$driver ne "NULL"} { lappend points [list [location [$driver getInst]] [source_weight $source]] }
        }
      }
      set group_anchor [expr {[llength $points] ? [weighted_mean $points] : $anchor}]
      set flop_master [lindex [dict get $cells $flop] 1]
      set nearby {}
      dict for {other other_centre} $spare_centres {
        set counts [cluster_counts $other]
        set other_gap [distance $other_centre $group_anchor]
        if {![dict exists $counts $flop_master] || [um $other_gap] > $spare_reach} continue
        lappend nearby [list $other_gap $other [dict get $counts $flop_master]]
      }
      set queue $members
      set chosen {}
      foreach entry [lsort -real -index 0 $nearby] {
        lassign $entry other_gap other free
        foreach member [lrange $queue 0 [expr {$free - 1}]] { dict set group_cluster $member $other }
        lappend chosen [format "%s (%d, %.1f um)" $other [llength [lrange $queue 0 [expr {$free - 1}]]] [um $other_gap]]
        set queue [lrange $queue $free end]
        if {![llength $queue]} break
      }
      if {[llength $queue]} {
        error [format "eco: the clusters within the reach of %.1f um have no room for the group of %s" $spare_reach $flop]
      }
      puts [format "eco: group of %d flops (%s) in clusters %s, from its sources at (%.1f %.1f)" [llength $members] \
        [join $members {, }] [join $chosen {, }] [um [lindex $group_anchor 0]] [um [lindex $group_anchor 1]]]
    }

    # Cluster: the group's, or the nearest with a free flop of the cone's kind
    set candidates {}
    set grouped [expr {$flop ne "" && [dict exists $group_cluster $flop]}]
    set searched [expr {$grouped ? [dict filter $spare_centres key [dict get $group_cluster $flop]] : $spare_centres}]
    dict for {cluster centre} $searched {
      set gap [distance $centre $anchor]
      if {[um $gap] > $spare_reach && !$grouped} continue
      if {$flop ne ""} {
        set counts [cluster_counts $cluster]
        set flop_master [lindex [dict get $cells $flop] 1]
        if {![dict exists $counts $flop_master] || [dict get $counts $flop_master] == 0} continue
      }
      lappend candidates [list $gap $cluster]
    }
    if {![llength $candidates]} {
      error [format "eco: no cluster within the reach of %.1f um has a free flop for the cone of %s" $spare_reach $title]
    }
    lassign [lindex [lsort -real -index 0 $candidates] 0] gap cluster
    set centre [dict get $spare_centres $cluster]

    if {$flop ne ""} {
      set spare [nearest_in $flop_master $cluster $anchor]
      claim_spare $spare
      dict set assigned $flop $spare
      dict set flop_cluster $flop $cluster
      dict set spare_gap $flop [distance [location $spare] $anchor]
    }

    # Gates: the cluster's copy, a new one from its spares, or one from the nearest other cluster
    set shared 0
    set borrowed {}
    set pulled {}
    foreach gate $gates {
      if {[dict exists $copies $gate $cluster]} {
        incr shared
        continue
      }
      if {[dict exists $copies $gate]} {
        set nearest [lindex [lsort -real -index 0 [lmap copy [lsort -unique [dict values [dict get $copies $gate]]] {
          list [distance [copy_place $copy_list $copy] $centre] $copy
        }]] 0 1]
        if {[remote_inputs $gate $cluster [copy_place $copy_list $nearest] $cells $drivers $copies $copy_list $flop_cluster]} {
          dict set copies $gate $cluster $nearest
          incr shared
          continue
        }
      }
      # A gate whose inputs all come from one other cluster is made there, so that one wire
      # leaves that cluster instead of one for each input
      set master [lindex [dict get $cells $gate] 1]
      set ways [cell_ways $master]
      set home $cluster
      set way -1
      set sources [input_clusters $gate $cluster $cells $drivers $copies $copy_list $flop_cluster]
      if {[llength $sources] == 1 && [lindex $sources 0] ne $cluster} {
        set counts [cluster_counts [lindex $sources 0]]
        set way [take_way $ways counts]
        if {$way >= 0} {
          set home [lindex $sources 0]
          lappend pulled "$gate ($home)"
        }
      }
      if {$way < 0} {
        set counts [cluster_counts $cluster]
        set way [take_way $ways counts]
      }
      if {$way < 0} {
        set options {}
        if {[dict exists $copies $gate]} {
          foreach copy [lsort -unique [dict values [dict get $copies $gate]]] {
            lappend options [list [distance [copy_place $copy_list $copy] $centre] 0 $copy]
          }
        }
        dict for {other other_centre} $spare_centres {
          if {$other eq $cluster || [um [distance $other_centre $anchor]] > $spare_reach} continue
          set counts [cluster_counts $other]
          set other_way [take_way $ways counts]
          if {$other_way >= 0} { lappend options [list [distance $other_centre $centre] 1 [list $other $other_way]] }
        }
        if {![llength $options]} {
          error [format "eco: no free %s or substitute is left within the reach of %.1f um of the cone of %s" $master $spare_reach $title]
        }
        lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $options]] 0] - kind choice
        if {$kind == 0} {
          dict set copies $gate $cluster $choice
          lappend borrowed "$gate (the copy in cluster [copy_cluster $copy_list $choice])"
          continue
        }
        lassign $choice home way
        lappend borrowed "$gate (cluster $home)"
      }

      # A new copy: its parts on spares of the home cluster, nearest the anchor
      if {$way == 0} {
        set pins [dict create]
        dict for {pin -} [lindex [dict get $cells $gate] 2] { dict set pins $pin $pin }
        set specs [list [list $master $pins]]
      } else {
        set specs {}
        foreach part [lindex [dict get $spare_substitutes [function_of $master]] [expr {$way - 1}]] {
          lappend specs [list [lindex $part 0]_ASAP7_75t_R [lindex $part 1]]
        }
        lappend substituted "$gate ([function_of $master]) in cluster $home"
      }
      set parts {}
      foreach spec $specs {
        lassign $spec part_master pins
        set spare [nearest_in $part_master $home $anchor]
        claim_spare $spare
        lappend parts [list $part_master $pins $spare]
      }
      dict set copies $gate $cluster [llength $copy_list]
      if {![dict exists $copies $gate $home]} { dict set copies $gate $home [llength $copy_list] }
      lappend copy_list [list $gate $cluster $parts $anchor]
    }
    if {$flop eq "" && [llength $gates]} { dict set end_copy $net [dict get $copies [lindex $gates end] $cluster] }

    puts [format "eco: cone of %s (weight %s) in cluster %s, %.1f um from its anchor (%.1f %.1f): %d gates, %d of them shared%s%s" \
      $title $weight $cluster [um $gap] [um [lindex $anchor 0]] [um [lindex $anchor 1]] [llength $gates] $shared \
      [expr {[llength $pulled] ? ", beside their inputs [join $pulled {, }]" : ""}] \
      [expr {[llength $borrowed] ? ", from elsewhere [join $borrowed {, }]" : ""}]]
  }

  # Output nets: a layout load's copy, or else the first copy of a gate, keeps the patch's net;
  # the others get nets of their own
  set copy_net [dict create]
  for {set copy 0} {$copy < [llength $copy_list]} {incr copy} {
    lassign [lindex $copy_list $copy] gate cluster
    set net [dict get [lindex [dict get $cells $gate] 2] Y]
    set keeper [expr {[dict exists $end_copy $net] ? [dict get $end_copy $net] : [lindex [dict values [dict get $copies $gate]] 0]}]
    dict set copy_net $copy [expr {$copy == $keeper ? $net : [new_net "[$net getName]_c$cluster"]}]
  }

  # The mapped patch: each input from the copy that serves its cluster
  set mapped {}
  foreach entry $patch {
    lassign $entry name master connections
    if {![string match SDF* $master]} continue
    set net [dict get $connections D]
    if {[dict exists $drivers $net] && ![string match SDF* [lindex [dict get $cells [dict get $drivers $net]] 1]]} {
      dict set connections D [dict get $copy_net [dict get $copies [dict get $drivers $net] [dict get $flop_cluster $name]]]
    }
    lappend mapped [list $name $master $connections]
  }
  for {set copy 0} {$copy < [llength $copy_list]} {incr copy} {
    lassign [lindex $copy_list $copy] gate cluster parts anchor
    set name [expr {[dict get $copy_net $copy] eq [dict get [lindex [dict get $cells $gate] 2] Y] ? $gate : "${gate}_c$cluster"}]
    set nets [dict create Y [dict get $copy_net $copy]]
    dict for {pin net} [lindex [dict get $cells $gate] 2] {
      if {$pin eq "Y"} continue
      if {[dict exists $drivers $net] && [dict exists $copies [dict get $drivers $net]]} {
        set net [dict get $copy_net [dict get $copies [dict get $drivers $net] $cluster]]
      }
      dict set nets $pin $net
    }
    foreach part $parts {
      foreach source [dict values [lindex $part 1]] {
        if {$source in {t0 t1} && ![dict exists $nets $source]} { dict set nets $source [new_net ${name}_$source] }
      }
    }
    set index 0
    foreach part $parts {
      lassign $part part_master pins spare
      set part_name [expr {[llength $parts] > 1 ? "${name}_[incr index]" : $name}]
      set wiring [dict create]
      dict for {pin source} $pins { dict set wiring $pin [dict get $nets $source] }
      lappend mapped [list $part_name $part_master $wiring]
      dict set assigned $part_name $spare
      dict set spare_gap $part_name [distance [location $spare] $anchor]
    }
  }
  return [list $mapped $assigned]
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
  set marked [marker_nets $report.check]
  puts "eco: [marker_count $report.check] markers after routing, [llength $marked] signal nets in them"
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
    set markers [marker_count $report.check]
    if {$markers} { error "eco: $markers markers are left after routing again" }
  }
}
