# Spare cells and the SLVT, hold buffer, utilization and scan wiring shares of a saved stage
# Needs BUILD_DIR and STAGE
source flow/lib/common.tcl
source flow/metrics/spare_cells.tcl
set_thread_count 1

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set design [$block getName]

# Targets (percent)
set slvt_limit 28.0
set hold_limit 8.0
set scan_wiring_limit 4.0
set utilization_target 54.0
set utilization_tolerance 1.0
set spare_share_range {1.0 2.0}
set spare_reach_limit [dict get {ssb_part 30.0 ssb_top 80.0} $design]

set results {}
proc target {ok text} {
  global results
  lappend results "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Functional cells by Vt; spares, used or free, and their ties are counted apart
set cells 0
set cell_area 0.0
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set hold_count 0
set hold_area 0.0
set spares [dict create]
foreach kind {free used tie} {
  dict set spares $kind count 0
  dict set spares $kind area 0.0
}
set flop_points {}
set spare_flops {}
set used_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set centre [list [um [$box xCenter]] [um [$box yCenter]] [$inst getName]]
  set flop [regexp {^(SDF|DFF)} [$master getName]]
  set kind [spare_kind $inst]
  if {$kind ne ""} {
    set state [expr {$kind eq "tie" ? "tie" : ([spare_used $inst] ? "used" : "free")}]
    dict set spares $state count [expr {[dict get $spares $state count] + 1}]
    dict set spares $state area [expr {[dict get $spares $state area] + $area}]
    if {$flop && $state eq "free"} { lappend spare_flops $centre }
    if {$flop && $state eq "used"} {
      lappend used_flops $centre
      lappend flop_points $centre
    }
    continue
  }
  if {$flop} { lappend flop_points $centre }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] && [dict exists $counts $flavour]} {
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
  }
  # The hold repair names every buffer it inserts holdN, and the ECO names the delay cells that
  # replace port buffers for hold hold_port_N
  if {[regexp {^hold(_port_)?[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set spare_count 0
set spare_area 0.0
foreach state {free used tie} {
  incr spare_count [dict get $spares $state count]
  set spare_area [expr {$spare_area + [dict get $spares $state area]}]
}
puts "design $design, stage $::env(STAGE)"
puts [format "functional cells %d, %.1f um2 (spares and their ties, taps, fillers and macros left out)" $cells $cell_area]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "  %-4s %6d cells %5.1f %%, %8.1f um2 %5.1f %%" $name [dict get $counts $flavour] \
    [percent [dict get $counts $flavour] $cells] [dict get $areas $flavour] [percent [dict get $areas $flavour] $cell_area]]
}
set slvt [percent [dict get $counts SL] $cells]
target [expr {$cells > 0 && $slvt <= $slvt_limit}] [format "SLVT share of functional cells %.1f %% (at most %.0f %%)" $slvt $slvt_limit]

# Hold buffers, by name, against the counts in the repair's log lines
set logged 0
foreach log [glob -nocomplain $::env(BUILD_DIR)/*.log] {
  set file [open $log]
  foreach {- count} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} [read $file]] {
    incr logged $count
  }
  close $file
}
set hold_share [percent $hold_area $cell_area]
puts [format "hold buffers %d by name, %.1f um2 (the stage logs of %s count %d inserted, up to the last stage run)" \
  $hold_count $hold_area $::env(BUILD_DIR) $logged]
target [expr {$cells > 0 && $hold_share < $hold_limit}] [format "hold buffer share of functional cell area %.2f %% (under %.0f %%)" $hold_share $hold_limit]

# Spare cells: their area, used or free, with the ties, over the functional cells
foreach state {free used tie} name {"free spares" "used spares" "spare ties"} {
  puts [format "%-12s %4d cells, %6.2f um2" $name [dict get $spares $state count] [dict get $spares $state area]]
}
set spare_share [percent $spare_area $cell_area]
lassign $spare_share_range share_low share_high
target [expr {$spare_count > 0 && $spare_share >= $share_low && $spare_share <= $share_high}] \
  [format "spare share of functional cell area %.2f %% (%d cells, %.1f um2 over %.1f um2; %.0f to %.0f %%)" \
    $spare_share $spare_count $spare_area $cell_area $share_low $share_high]

# Reach: from each functional flop, used spares among them, to the nearest free spare flop, centre
# to centre
proc nearest_spare {point spare_points} {
  lassign $point x y
  set best Inf
  foreach spare $spare_points {
    lassign $spare sx sy
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}
proc reach {flop_points spare_points} {
  set worst -1.0
  set farthest ""
  foreach point $flop_points {
    set distance [nearest_spare $point $spare_points]
    if {$distance > $worst} {
      set worst $distance
      set farthest [lindex $point 2]
    }
  }
  return [list $worst $farthest]
}
puts "spare flops: [llength $spare_flops] free, [llength $used_flops] used; [llength $flop_points] functional flops"
if {[llength $spare_flops] && [llength $flop_points]} {
  lassign [reach $flop_points $spare_flops] worst farthest
  target [expr {$worst <= $spare_reach_limit}] \
    [format "spare reach %.1f um from %s to the nearest free spare flop (at most %.0f um)" $worst $farthest $spare_reach_limit]
  if {[llength $used_flops]} {
    set base_points {}
    foreach point $flop_points {
      if {[lsearch -exact -index 2 $used_flops [lindex $point 2]] < 0} { lappend base_points $point }
    }
    lassign [reach $base_points [concat $spare_flops $used_flops]] base_worst base_farthest
    puts [format "spare reach of the base, used spare flops counted as spares: %.1f um from %s" $base_worst $base_farthest]
  }
} else {
  target 0 "spare reach: no free spare flop or no functional flop ([llength $spare_flops] and [llength $flop_points]), so no reach (at most [format %.0f $spare_reach_limit] um)"
}

# Utilization: cells, spares among them, taps and macros over the core; fillers and decaps are left out
set taps_and_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set taps_and_macros [expr {$taps_and_macros + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [percent [expr {$cell_area + $spare_area + $taps_and_macros}] [core_area]]
puts [format "utilization %.2f %% of the core at %s" $utilization $::env(STAGE)]
if {$design eq "ssb_part"} {
  # The outline is sized at the floorplan; the flow's report of that stage uses the same sum
  set sized -1
  set report $::env(BUILD_DIR)/reports/2_1_floorplan.txt
  if {[file exists $report]} {
    set file [open $report]
    regexp {utilization ([0-9.]+) %} [read $file] -> sized
    close $file
  }
  if {$sized < 0} {
    target 0 "utilization at the floorplan: no utilization in $report"
  } else {
    target [expr {abs($sized - $utilization_target) <= $utilization_tolerance}] \
      [format "utilization at the floorplan %.2f %% (%.0f %% within %.0f point, %.2f %% now)" \
        $sized $utilization_target $utilization_tolerance $utilization]
  }
}

# Wire length of a net: routed length where the net has wires, else its half perimeter
proc pin_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $skip $iterm] >= 0} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return $points
}

proc half_perimeter {points} {
  if {[llength $points] < 2} { return 0 }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

# A scan load is a flop's SI, a lockup latch's D, a copy's scan_in, or a repeater that feeds
# scan loads alone; a net whose loads are all scan loads is scan wiring
array set scan_only {}
proc scan_net {net {depth 0}} {
  global scan_only
  set name [$net getName]
  if {[info exists scan_only($name)]} { return $scan_only($name) }
  set loads 0
  set scan 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} continue
    incr loads
    if {![string match scan_out* [$bterm getName]]} { set scan 0 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![scan_load $iterm $depth]} { set scan 0 }
  }
  set scan_only($name) [expr {$scan && $loads > 0}]
}

proc scan_load {iterm depth} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* $master]} { return 1 }
  if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]]} { return 1 }
  if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return 1 }
  if {$pin eq "A" && [repeater $master] && $depth < 12} {
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [scan_net [$out getNet] [expr {$depth + 1}]] }
  }
  return 0
}

# The scan_en tree: the port's net and every net behind repeaters on it
proc enable_tree {net {depth 0}} {
  set nets [list $net]
  if {$depth > 16} { return $nets }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![repeater [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets {*}[enable_tree [$out getNet] [expr {$depth + 1}]] }
  }
  return $nets
}
set enable_nets {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  foreach net [enable_tree [$enable_port getNet]] { dict set enable_nets [$net getName] 1 }
}

set total 0.0
set tie_wiring 0.0
set tie_nets 0
set chain_wiring 0.0
set enable_wiring 0.0
set pure_wiring 0.0
set routed 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points [pin_points $net {}]
  set estimate [half_perimeter $points]
  set length $estimate
  set wire [$net getWire]
  set has_wire [expr {$wire ne "NULL" && ![catch {$wire getLength} wire_length]}]
  if {$has_wire} { set length $wire_length }
  # The spares' tie nets hold spare SI pins beside other inputs, so they would count as chain wiring
  if {[spare_tie_net $net]} {
    set tie_wiring [expr {$tie_wiring + $length}]
    incr tie_nets
    continue
  }
  incr nets
  if {$has_wire} { incr routed }
  set total [expr {$total + $length}]
  if {[dict exists $enable_nets [$net getName]]} {
    set enable_wiring [expr {$enable_wiring + $length}]
  } elseif {[scan_net $net]} {
    set chain_wiring [expr {$chain_wiring + $length}]
    set pure_wiring [expr {$pure_wiring + $length}]
  } elseif {$estimate > 0} {
    # A flop's QN net also feeds its logic: the scan part is what the SI loads add to the box
    set scan_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [scan_load $iterm 0]} { lappend scan_loads $iterm }
    }
    if {[llength $scan_loads]} {
      set without [half_perimeter [pin_points $net $scan_loads]]
      set chain_wiring [expr {$chain_wiring + $length * ($estimate - $without) / $estimate}]
    }
  }
}
set basis [expr {$routed ? "routed length on $routed of $nets nets, half perimeter on the rest" : "half-perimeter estimates, no net routed yet"}]
set total_um [um $total]
set chain_um [um $chain_wiring]
set enable_um [um $enable_wiring]
puts [format "signal wire length %.0f um over %d nets (%s), the spares' %d tie nets (%.0f um) left out" \
  $total_um $nets $basis $tie_nets [um $tie_wiring]]
puts [format "  chain stitching %.0f um %.2f %% (%.0f um on nets of scan loads alone), scan_en tree %.0f um %.2f %%" \
  $chain_um [percent $chain_um $total_um] [um $pure_wiring] $enable_um [percent $enable_um $total_um]]
# scan_en is a tree like a reset's, so the target counts the chains' own wiring
set scan_share [percent $chain_um $total_um]
target [expr {$total_um > 0 && $scan_share < $scan_wiring_limit}] \
  [format "scan chain wiring share of signal wire length %.2f %% (under %.0f %%, %s)" $scan_share $scan_wiring_limit \
    [expr {$routed ? "routed" : "half perimeter"}]]

puts [join $results \n]
set failures [llength [lsearch -all $results FAIL*]]
puts "shares $design $::env(STAGE): $failures failures"
exit [expr {$failures > 0}]
