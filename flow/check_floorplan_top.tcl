# Holds a top stage to the floorplan and scan targets of the flow's settings.
# Needs BUILD_DIR, PART_DIR and STAGE; fails on the first run of any rule with the list of what failed.
source flow/ssb_top/setup.tcl

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set tolerance 0.005

proc check {ok text} {
  global failures
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_x1 [um [$die xMax]]

# Copies: eight in a row west to east, flush with the north core edge, on the track grid
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssb_part"} { lappend copies $inst }
}
set copies [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $copies]
check [expr {[llength $copies] == 8}] "eight copies of ssb_part, found [llength $copies]"
set previous ""
foreach inst $copies {
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  check [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient], expected R0"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {abs([um [$box yMax]] - $core_y1) <= $tolerance}] [format "%s flush with the north core edge (%.3f um)" $name [expr {$core_y1 - [um [$box yMax]]}]]
  check [expr {$x0 >= $core_x0 - $tolerance && [um [$box xMax]] <= $core_x1 + $tolerance && $y0 >= $core_y0 - $tolerance}] "$name inside the core"
  set x_steps [expr {$x0 / 0.432}]
  set y_steps [expr {$y0 / 2.16}]
  check [expr {abs($x_steps - round($x_steps)) < 0.001 && abs($y_steps - round($y_steps)) < 0.001}] \
    [format "%s on the 0.432 x 2.16 um grid of sites, rows and tracks (%.3f, %.3f um)" $name $x0 $y0]
  if {$previous ne ""} {
    set gap [expr {$x0 - [um [[$previous getBBox] xMax]]}]
    check [expr {$gap >= $channel - $tolerance}] [format "channel of %.3f um between [$previous getName] and %s (at least %.3f)" $gap $name $channel]
  }
  set previous $inst
}
if {[llength $copies]} {
  set first [um [[[lindex $copies 0] getBBox] xMin]]
  set last [um [[[lindex $copies end] getBBox] xMax]]
  check [expr {$first - $core_x0 >= $row_ends - $tolerance && $core_x1 - $last >= $row_ends - $tolerance}] \
    [format "row ends of %.3f and %.3f um beyond the copies (at least %.1f)" [expr {$first - $core_x0}] [expr {$core_x1 - $last}] $row_ends]
  check [expr {[um [[[lindex $copies 0] getBBox] yMin]] - $core_y0 >= $south_strip - $tolerance}] "south strip of at least $south_strip um below the copies"
}

# No standard cell inside a copy's halo once legalized
set intruders {}
if {![regexp {^3_[123]_} $::env(STAGE)]} {
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    foreach inst $copies {
      set box [$inst getBBox]
      set halo [dbu [expr {$block_halo - 0.01}]]
      if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
          [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
        lappend intruders [$cell getName]
      }
    }
  }
  check [expr {[llength $intruders] == 0}] "no cell within $block_halo um of a copy ([llength $intruders]: [lrange $intruders 0 4])"
}

# Pins: the LLR bus at the copies' pin heights on the west and east edges, the rest on the south edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [[lindex $pins 0] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set master [[ord::get_db] findMaster ssb_part]
set row_y0 [expr {[llength $copies] ? [um [[[lindex $copies 0] getBBox] yMin]] : 0}]
set misplaced {}
set off_corridor {}
for {set bit 0} {$bit < 257} {incr bit} {
  if {$bit < 256} {
    set west "llr_in_data\[$bit\]"
    set east "llr_out_data\[$bit\]"
    set part_pin "llr_in_data\[$bit\]"
  } else {
    set west llr_in_valid
    set east llr_out_valid
    set part_pin llr_in_valid
  }
  lassign [pin_box $west] wx0 wy0 wx1 wy1
  lassign [pin_box $east] ex0 ey0 ex1 ey1
  if {$wx0 eq "" || $wx0 > 0.001} { lappend misplaced $west }
  if {$ex0 eq "" || abs($ex1 - $die_x1) > 0.001} { lappend misplaced $east }
  set mterm [$master findMTerm $part_pin]
  if {$mterm ne "NULL" && $wy0 ne "" && $ey0 ne ""} {
    set part_y [expr {$row_y0 + [um [[[lindex [$mterm getMPins] 0] getBBox] yCenter]]}]
    if {abs(($wy0 + $wy1) / 2 - $part_y) > 0.001 || abs(($ey0 + $ey1) / 2 - $part_y) > 0.001} { lappend off_corridor $bit }
  }
}
check [expr {[llength $misplaced] == 0}] "llr_in_ pins on the west edge and llr_out_ on the east edge ([lrange $misplaced 0 4])"
check [expr {[llength $off_corridor] == 0}] "LLR pins at the height of the copies' LLR pins ([llength $off_corridor] differ)"

# The scan inputs of the LLR stages' segments stand on the west and east edges beside the stages,
# which lie in the corridor: no lower than 10 um below the copies' lowest LLR pin
set llr_band_min 1e9
foreach mterm [$master getMTerms] {
  if {[string match llr_in* [$mterm getName]]} {
    set llr_band_min [expr {min($llr_band_min, [um [[[lindex [$mterm getMPins] 0] getBBox] yCenter]] - 10.0)}]
  }
}
set off_south {}
set beside 0
set off_stage {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match llr_* $name]} continue
  lassign [pin_box $name] x0 y0 x1 y1
  if {$y0 ne "" && [string match scan_in* $name] && ($x0 < 0.001 || abs($x1 - $die_x1) < 0.001)} {
    incr beside
    if {$y0 < $row_y0 + $llr_band_min} { lappend off_stage $name }
    continue
  }
  if {$y0 eq "" || $y0 > 0.001} { lappend off_south $name }
}
check [expr {[llength $off_south] == 0}] "all other pins on the south edge ([lrange $off_south 0 4])"
check [expr {[llength $off_stage] == 0}] "$beside scan inputs on the west and east edges, all beside the LLR stages ([lrange $off_stage 0 4])"
lassign [pin_box clk] x0 y0 x1 y1
check [expr {$x0 ne "" && abs(($x0 + $x1) / 2 - $die_x1 / 2) < 0.1}] [format "clk at the middle of the south edge (%s of %.3f um)" [expr {$x0 eq "" ? "none" : ($x0 + $x1) / 2}] $die_x1]

# Routing layers and supply pins
set top_layer [$tech findLayer $max_routing_layer]
check [expr {[$block getMaxRoutingLayer] == [$top_layer getRoutingLevel]}] "signal routing up to $max_routing_layer (level [$block getMaxRoutingLayer])"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high_pins [$bterm getName] }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above $max_routing_layer ([lrange [lsort -unique $high_pins] 0 4])"
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set layers {}
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  check [expr {$supply ne "NULL" && [llength [$supply getSWires]] > 0 && [lsort -unique $layers] eq $supply_pin_layer}] \
    "$net has a grid and pins on $supply_pin_layer ([lsort -unique $layers])"
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected_net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected_net} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin on its net ([llength $loose] loose: [lrange $loose 0 4])"

# Scan: every flop outside the exclusions is a scan flop, and chain j runs from scan_in[j]
# through its top segment into copy j / n at pin j % n, and out of that copy's pin to scan_out[j]
set plain {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN} [[$inst getMaster] getName]]} continue
  set kept 0
  foreach pattern $scan_exclude { if {[string match $pattern [$inst getName]]} { set kept 1 } }
  if {!$kept} { lappend plain [$inst getName] }
}
check [expr {[llength $plain] == 0}] "every flop outside the exclusions is a scan flop ([llength $plain] plain)"

# The next scan stage on a net: a flop's SI, a latch's D or a copy's scan_in, through the
# buffers and inverters that repair put in (a flop's output also feeds its own logic)
proc scan_next {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} { return [list flop $inst QN] }
    if {$pin eq "D" && [string match DLL* $master]} { return [list latch $inst Q] }
    if {$master eq "ssb_part" && [string match scan_in* $pin]} { return [list copy $inst $pin] }
    if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} { lappend buffers $inst }
  }
  if {$depth < 8} {
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      set found [scan_next $out [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

# The net at scan_out[j] behind latches and buffers from a copy's scan_out pin
proc reaches_port {net port} {
  for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "D" && [string match DLL* $master]) || ($pin eq "A" && [regexp {^(BUF|HB|INV)} $master])} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    set net $next
  }
  return 0
}

set stitched [expr {[$block findInst scan_lockup_in_0] ne "NULL"}]
if {$stitched && [llength $copies]} {
  set per_copy [scan_chain_count ssb_part]
  set chains [scan_chain_count]
  set names [lsort -dictionary [lmap inst $copies { $inst getName }]]
  set broken {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set expected_copy [lindex $names [expr {$chain / $per_copy}]]
    set expected_pin "scan_in\[[expr {$chain % $per_copy}]\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set entered ""
    for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
      lassign [scan_next $net] kind inst pin
      if {$kind eq ""} break
      if {$kind eq "copy"} { set entered "[$inst getName]/$pin"; break }
      if {$kind eq "flop"} { incr length }
      set net [[$inst findITerm $pin] getNet]
    }
    lappend lengths $length
    if {$entered ne "$expected_copy/$expected_pin"} { lappend broken "$chain in: $entered" ; continue }
    set out_net [[[$block findInst $expected_copy] findITerm "scan_out\[[expr {$chain % $per_copy}]\]"] getNet]
    set left [reaches_port $out_net "scan_out\[$chain\]"]
    if {!$left} { lappend broken "$chain out" }
  }
  check [expr {$chains == [llength $copies] * $per_copy}] "$chains top chains for [llength $copies] copies of $per_copy"
  check [expr {[llength $broken] == 0}] "every chain runs from scan_in through its segment, its copy and out to scan_out ([llength $broken] broken: [lrange $broken 0 4])"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= $scan_segment_spread}] "top segments within $scan_segment_spread flops of each other ([lsort -unique -integer $lengths] flops)"
} else {
  puts "info chains not stitched yet at $::env(STAGE)"
}

puts "check_floorplan_top $::env(STAGE): $failures failures"
exit [expr {$failures > 0}]
