# Top clk trunk: an H-tree of buffers along the south strip to the copies' clock pins, and a branch
# for the top's own registers behind a delay line

proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers at most step um apart from x0 to x1, the last one at x1
proc trunk_run {net x0 x1 y step master prefix} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $step - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [trunk_buffer $master "${prefix}_$index" $x $y $net]
  }
  return $net
}

# Halves of the pin positions xs (sorted) from a driver at x, down to one pin a branch; every
# pin is then the same run of wire and buffers away. Returns the tap net of each pin, in order:
# the net of the buffer that the last run put at the pin.
proc trunk_branch {net x xs y step master prefix} {
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  set taps {}
  foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] side {w e} {
    set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set end [trunk_run $net $x $centre $y $step $master $prefix$side]
    lappend taps {*}[trunk_branch $end $centre $part $y $step $master $prefix$side]
  }
  return $taps
}

# The copies' clock pins and their exit latches (scan_lockup_out_j) come off the port's net
# before the registers' tree is built, so that the tree balances the top's registers alone; left
# on it, the latches at the copies' pins made it 60 ps longer. Returns {copy {pins}} for
# build_copy_trunk.
proc detach_copy_clocks {port copies chains_per_copy} {
  set block [ord::get_db_block]
  set loads {}
  foreach name $copies {
    set iterm [[$block findInst $name] findITerm $port]
    $iterm disconnect
    dict lappend loads $name $iterm
  }
  foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_out_([0-9]+)$} [$inst getName] -> chain]} continue
    set clock_pin [$inst findITerm CLK]
    if {[clock_root $clock_pin] ne $port} continue
    $clock_pin disconnect
    dict lappend loads [lindex $copies [expr {$chain / $chains_per_copy}]] $clock_pin
  }
  return $loads
}

# The H-tree from the port to the copies, each copy's tap driving its clock pin and, until the
# exit lines take them, its exit latches
proc build_copy_trunk {port loads master step y} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set keyed {}
  dict for {name pins} $loads {
    lappend keyed [list [um [[[[$block findInst $name] findITerm $port] getBBox] xCenter]] $name]
  }
  set keyed [lsort -real -index 0 $keyed]
  set xs [lmap item $keyed { lindex $item 0 }]
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set root [trunk_buffer $master clk_trunk_root $centre $y $port_net]
  set taps [trunk_branch $root $centre $xs $y $step $master clk_trunk]
  set count 0
  foreach item $keyed tap $taps {
    foreach iterm [dict get $loads [lindex $item 1]] {
      $iterm connect $tap
      incr count
    }
  }
  puts "clock: trunk to [llength $keyed] copies, [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clk_trunk*]] buffers, [expr {$count - [llength $keyed]}] exit latches on the copies' taps"
}

# Every other load of the port moves behind a buffer beside it, the root of the registers' tree
proc split_register_branch {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clk_trunk_root"} { lappend loads $iterm }
  }
  set branch [trunk_buffer $master clk_registers_root [um [$box xCenter]] 2.0 $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "clock: [llength $loads] loads of $port on [$branch getName]"
  return $branch
}

# count buffers between the port and the registers' root, beside the port; an earlier line goes first
proc set_delay_line {port count master} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clk_delay_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set root [$block findInst clk_registers_root]
  set input [$root findITerm A]
  $input disconnect
  set box [[$block findBTerm $port] getBBox]
  set net [[$block findBTerm $port] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set net [trunk_buffer $master clk_delay_$index [expr {[um [$box xCenter]] - 1.0 * $index}] 1.0 $net]
  }
  $input connect $net
}

# Mean arrival (early and late) of a rising edge at pins, at one scene
proc mean_pin_arrival {pins clock scene} {
  set times {}
  foreach pin $pins {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {![llength $times]} { error "clock: no arrival of $clock at [llength $pins] pins" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc keep_trunk {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|delay|registers_root|exit)} [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# Latency of the rising or falling edge at a pin at the slow corner, midway between early and late
proc edge_latency {pin clock edge} {
  sta::with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {$edge eq "rise"} {
    set found [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
    set offset 0.0
  } else {
    set found [regexp "\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
    set offset [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  if {!$found} { return "" }
  expr {($early + $late) / 2.0 - $offset}
}

# Each copy's exit latches (scan_lockup_out_j of its chains) move onto a line of count buffers
# off the copy's own trunk tap, placed beside them, whose last stage fans out to groups of
# latches; an earlier set of lines goes first. A copy with no exit segment gets no line.
proc set_exit_lines {copies chains_per_copy count master {group_size 6}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match clk_exit_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set index 0
  foreach name $copies {
    set tap [[[$block findInst $name] findITerm clk] getNet]
    set pins {}
    for {set chain [expr {$index * $chains_per_copy}]} {$chain < ($index + 1) * $chains_per_copy} {incr chain} {
      set latch [$block findInst scan_lockup_out_$chain]
      if {$latch ne "NULL"} { lappend pins [$latch findITerm CLK] }
    }
    incr index
    if {![llength $pins]} continue
    set xs [lmap pin $pins { um [[$pin getBBox] xCenter] }]
    set ys [lmap pin $pins { um [[$pin getBBox] yCenter] }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set net $tap
    set line [expr {$index - 1}]
    for {set stage 1} {$stage < $count} {incr stage} {
      set net [trunk_buffer $master clk_exit_${line}_$stage $x $y $net]
    }
    # The last stage is one buffer for each group of up to group_size latches in x order, beside
    # them: one buffer for all of a copy's latches, across its width, gave 64 ps of clock slew at
    # TT against the limit of 60 ps
    set keyed [lsort -real -index 0 [lmap pin $pins { list [um [[$pin getBBox] xCenter]] $pin }]]
    set groups [expr {$count > 0 ? int(ceil([llength $keyed] / double($group_size))) : 1}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
      set leaf $net
      if {$count > 0} {
        set xs [lmap item $members { lindex $item 0 }]
        set leaf [trunk_buffer $master clk_exit_${line}_${count}_$group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y $net]
      }
      foreach item $members {
        set pin [lindex $item 1]
        $pin disconnect
        $pin connect $leaf
      }
    }
  }
}
