# Holds a partition stage to the floorplan and scan targets of the flow's settings.
# Needs BUILD_DIR and STAGE; fails on the first run of any rule with the list of what failed.
source flow/ssb_part/setup.tcl

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set tolerance 0.05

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

# Outline and utilization
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
check [expr {abs($aspect - $aspect_ratio) < 0.02}] [format "core aspect %.3f against %.2f" $aspect $aspect_ratio]
set floorplan_report $build_dir/reports/2_1_floorplan.txt
set sized -1
if {[file exists $floorplan_report]} {
  set file [open $floorplan_report]
  regexp {utilization ([0-9.]+) %} [read $file] -> sized
  close $file
}
check [expr {abs($sized - 100 * $target_utilization) <= 1.0}] \
  [format "utilization at the floorplan %.2f %% against %.0f %% (within 1 point)" $sized [expr {100 * $target_utilization}]]
set areas [area_by_kind]
set used [expr {[dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "info utilization now %.2f %%" [expr {100 * $used / [core_area]}]]

# Macros: place, orientation and the keep-out around them
set expected {
  fakeram_256x64 {MY west}
  fakeram_256x128 {R0 east}
  fakeram7_64x28 {R0 {east south}}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 4}] "four macros, found [llength $macros]"
set grid_step [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  lassign [dict get $expected $master] orient edges
  check [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], expected $orient"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0}] "$name on the manufacturing grid"
  check [expr {[um [$box xMin]] >= $core_x0 - 0.001 && [um [$box xMax]] <= $core_x1 + 0.001 &&
               [um [$box yMin]] >= $core_y0 - 0.001 && [um [$box yMax]] <= $core_y1 + 0.001}] "$name inside the core"
  foreach edge $edges {
    switch $edge {
      west  { set gap [expr {[um [$box xMin]] - $core_x0}] }
      east  { set gap [expr {$core_x1 - [um [$box xMax]]}] }
      south { set gap [expr {[um [$box yMin]] - $core_y0}] }
    }
    check [expr {abs($gap) <= $tolerance}] [format "%s flush with the %s core edge (%.3f um)" $name $edge $gap]
  }
  if {$master ne "fakeram7_64x28"} {
    check [expr {[um [$box yMin]] >= $core_y0 + $south_band - $tolerance && [um [$box yMax]] <= $core_y1 - $north_band + $tolerance}] \
      "$name in the middle band"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
        [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      check 0 "$name overlaps [$other getName]"
    }
  }

  # Channel kept for hold buffers on the pin side
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set channel 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {$pin_side eq "east" && [$area xMin] == [$box xMax] && abs([um [$area dx]] - $pin_channel) < 0.01} { set channel 1 }
    if {$pin_side eq "west" && [$area xMax] == [$box xMin] && abs([um [$area dx]] - $pin_channel) < 0.01} { set channel 1 }
  }
  check $channel "$name has a $pin_channel um channel on its $pin_side (pin) side"
}

# No standard cell inside a macro's halo
set intruders {}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [dbu [expr {$macro_halo - 0.01}]]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      lappend intruders [$cell getName]
    }
  }
}
# Global placement leaves cells over the keep-out's edge until legalization
if {[regexp {^3_[123]_} $::env(STAGE)]} {
  puts "info [llength $intruders] cells within $macro_halo um of a macro before legalization"
} else {
  check [expr {[llength $intruders] == 0}] "no cell within $macro_halo um of a macro ([llength $intruders]: [lrange $intruders 0 4])"
}

# Pins: LLR on the west and east edges at equal heights in the north band, the rest on the south edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [[lindex $pins 0] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
}
set misplaced {}
set offsets {}
for {set bit 0} {$bit < 257} {incr bit} {
  if {$bit < 256} {
    set west "llr_in_data\[$bit\]"
    set east "llr_out_data\[$bit\]"
  } else {
    set west llr_in_valid
    set east llr_out_valid
  }
  lassign [pin_box $west] wx0 wy0 wx1 wy1
  lassign [pin_box $east] ex0 ey0 ex1 ey1
  if {$wx0 eq "" || $wx0 > 0.001} { lappend misplaced $west }
  if {$ex0 eq "" || abs($ex1 - $die_x1) > 0.001} { lappend misplaced $east }
  if {$wy0 ne "" && $ey0 ne "" && abs($wy0 - $ey0) > 0.0005} { lappend offsets $bit }
  if {$wy0 ne "" && ($wy0 < $core_y1 - $north_band || $wy1 > $core_y1)} { lappend misplaced "$west (not in the north band)" }
}
check [expr {[llength $misplaced] == 0}] "llr_in_ pins on the west edge and llr_out_ on the east edge, in the north band ([lrange $misplaced 0 4])"
check [expr {[llength $offsets] == 0}] "bit i of llr_in_ and llr_out_ at the same height ([llength $offsets] differ)"

set off_south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match llr_* $name]} continue
  lassign [pin_box $name] x0 y0 x1 y1
  if {$y0 eq "" || $y0 > 0.001} { lappend off_south $name }
}
check [expr {[llength $off_south] == 0}] "all other pins on the south edge ([lrange $off_south 0 4])"
lassign [pin_box clk] x0 y0 x1 y1
check [expr {abs(($x0 + $x1) / 2 - $die_x1 / 2) < 0.1}] [format "clk at the middle of the south edge (%.3f of %.3f um)" [expr {($x0 + $x1) / 2}] $die_x1]

# Routing layers and supply pins
set top_layer [$tech findLayer $max_routing_layer]
check [expr {[$block getMaxRoutingLayer] == [$top_layer getRoutingLevel]}] "signal routing up to $max_routing_layer (level [$block getMaxRoutingLayer])"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high_pins [$bterm getName] }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $max_routing_layer} { lappend high_pins "[$bterm getName] on [$layer getName]" }
    }
  }
}
check [expr {[llength $high_pins] == 0}] "no pin above $max_routing_layer, supply pins on $max_routing_layer ([lrange [lsort -unique $high_pins] 0 4])"

# Supplies: every cell's supply pins on VDD and VSS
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
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  check [expr {$supply ne "NULL" && [llength [$supply getSWires]] > 0 && [llength [$supply getBTerms]] > 0}] "$net has a grid and pins"
}

# Scan: no plain flop left, chains of equal length from scan_in to scan_out
set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    set kept 0
    foreach pattern $scan_exclude { if {[string match $pattern [$inst getName]]} { set kept 1 } }
    if {!$kept} { lappend plain [$inst getName] }
  }
  # A spare flop stays off the chains while its clock is tied low; once used, it is a scan flop
  if {[string match SDFH* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && $clock ne "NULL" && [string match spare_*_low_* [$clock getName]]} {
      lappend spare_flops [$inst getName]
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }
}
check [expr {[llength $plain] == 0}] "every flop outside the exclusions is a scan flop ([llength $plain] plain)"
puts "info [llength $spare_flops] spare flops off the chains, clocks tied low"

proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} { lappend found [list flop $inst] }
    if {$pin eq "D" && [string match DLL* $master]} { lappend found [list latch $inst] }
    if {$pin eq "A" && [regexp {^(BUF|HB)} $master]} { lappend found [list buffer $inst] }
  }
  return $found
}

set scan_chains [scan_chain_count]
set stitched [expr {[$block findInst scan_out_buffer_0] ne "NULL"}]
if {$stitched} {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      set next [scan_successors $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set others [concat [lsearch -all -inline -index 0 $next latch] [lsearch -all -inline -index 0 $next buffer]]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        dict incr scan_flops [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [llength $others] >= 1} {
        set inst [lindex $others 0 1]
        set net [[$inst getFirstOutput] getNet]
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out\[$chain\]"} { set ended 1; break }
      } else {
        break
      }
    }
    lappend lengths $length
    if {!$ended} { lappend broken $chain }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {[llength $broken] == 0}] "every chain runs from scan_in to scan_out (broken: $broken)"
  check [expr {$spread <= 1}] "$scan_chains chains of equal length ([lsort -unique -integer $lengths] flops)"
  set strays [dict keys [dict filter $scan_flops value 0]]
  set doubles [dict keys [dict filter $scan_flops script {name count} { expr {$count > 1} }]]
  check [expr {[llength $strays] == 0 && [llength $doubles] == 0}] \
    "each scan flop on exactly one chain ([llength $strays] on none, [llength $doubles] on several)"
} else {
  puts "info chains not stitched yet at $::env(STAGE)"
}

puts "check_floorplan $::env(STAGE): $failures failures"
exit [expr {$failures > 0}]
