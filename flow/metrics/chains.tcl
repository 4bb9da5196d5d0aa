# Scan chains of a saved stage, traced from scan_in to scan_out and written as the test hand-off file
# Needs BUILD_DIR and STAGE; the top also needs PART_CHAINS, the partition's hand-off file.
source flow/lib/common.tcl
source flow/metrics/spare_cells.tcl
set_thread_count 1

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set design [$block getName]
set failures 0

# Targets
set max_flops 500
set max_spread 0.02
set never_on_chain {u_tap.* *u_rst_sync.* *u_ring_rst_sync.*}
set never_last {*stage1*}

proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Up to four examples of what failed, after a count
proc listed {items} {
  if {[llength $items] == 0} { return "" }
  return " ([llength $items]: [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}])"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc repeater_inverts {master} {
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  if {[regexp {^(BUF|HB|CKBUF)} $master]} { return 0 }
  return -1
}

# The clock port behind a clock pin, through buffers, inverters and clock gates; "~" marks an
# inverted clock
proc clock_of {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "none" }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[repeater_inverts $master] >= 0} {
      set inverted [expr {$inverted ^ [repeater_inverts $master]}]
      set iterm [$inst findITerm A]
    } else {
      return "none"
    }
  }
  return "none"
}

# Scan stages that a net reaches through repeaters: a flop's SI, a latch's D, a copy's scan_in
# pin or a scan_out port. A flop's QN also feeds its own logic, so repeaters that lead to no
# scan stage are dropped. Each result is {kind object pin repeaters}.
proc scan_stages {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst $pin {}]
    } elseif {$pin eq "D" && [regexp {^D[LH]L} $master]} {
      lappend found [list latch $inst $pin {}]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list copy $inst $pin {}]
    } elseif {$pin eq "A" && [repeater_inverts $master] >= 0 && $depth < 12} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      foreach stage [scan_stages $out [expr {$depth + 1}]] {
        lset stage 3 [concat [list $inst] [lindex $stage 3]]
        lappend found $stage
      }
    }
  }
  return $found
}

# Partition chains from its hand-off file, keyed by scan_in pin
proc read_part_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      chain {
        set pin [lindex $fields 3]
        dict set chains $pin out [lindex $fields 5]
        dict set chains $pin length [lindex $fields 7]
        dict set chains $pin inversion [lindex $fields 9]
        dict set chains $pin cells {}
      }
      cell {
        dict with chains $pin { lappend cells [lrange $fields 2 end] }
      }
    }
  }
  close $file
  return $chains
}

# Cell list entries: kind level instance master clock invert parity, where parity is the
# count of inversions from scan_in to the cell's input, modulo 2
proc trace_chain {chain} {
  global block design part_chains
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set cells {}
  set parity 0
  for {set step 0} {$step < 4000} {incr step} {
    if {$net eq "NULL"} { return [list broken "unconnected net after [llength $cells] cells" $cells] }
    set stages [scan_stages $net]
    if {[llength $stages] != 1} {
      return [list broken "net [$net getName] reaches [llength $stages] scan stages" $cells]
    }
    lassign [lindex $stages 0] kind object pin repeaters
    foreach inst $repeaters {
      set master [master_of $inst]
      set invert [repeater_inverts $master]
      lappend cells [list buffer $design [$inst getName] $master - $invert $parity]
      set parity [expr {$parity ^ $invert}]
    }
    switch $kind {
      port {
        if {$pin ne $out_port} { return [list broken "ends at $pin" $cells] }
        return [list ok $parity $cells]
      }
      flop {
        lappend cells [list flop $design [$object getName] [master_of $object] [clock_of [$object findITerm CLK]] 1 $parity]
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend cells [list latch $design [$object getName] [master_of $object] [clock_of [$object findITerm CLK]] 0 $parity]
        set net [[$object findITerm Q] getNet]
      }
      copy {
        set copy [$object getName]
        dict set ::entries $chain [list $copy $pin]
        if {![dict exists $part_chains $pin]} { return [list broken "no partition chain at $copy/$pin" $cells] }
        set inner [dict get $part_chains $pin]
        if {[dict get $inner length] < 0} { return [list broken "partition chain at $copy/$pin is broken" $cells] }
        foreach item [dict get $inner cells] {
          lassign $item kind level name master clock invert inner_parity
          if {$clock ne "-"} {
            set port [$object findITerm [string trimleft $clock ~]]
            set top_clock [expr {$port eq "NULL" ? "none" : [clock_of $port]}]
            set clock [expr {[string match ~* $clock] ? "~[string trimleft $top_clock ~]" : $top_clock}]
          }
          lappend cells [list $kind $copy $name $master $clock $invert [expr {$parity ^ $inner_parity}]]
        }
        set parity [expr {$parity ^ [dict get $inner inversion]}]
        set out [$object findITerm [dict get $inner out]]
        if {$out eq "NULL"} { return [list broken "no pin [dict get $inner out] on $copy" $cells] }
        set net [$out getNet]
      }
    }
  }
  return [list broken "no scan_out after $step stages" $cells]
}

# Trace
set part_chains {}
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "ssb_part"} { lappend copies [$inst getName] }
}
if {[llength $copies]} {
  if {![info exists ::env(PART_CHAINS)] || ![file exists $::env(PART_CHAINS)]} {
    puts "FAIL partition chains: no hand-off file (PART_CHAINS)"
    exit 1
  }
  set part_chains [read_part_chains $::env(PART_CHAINS)]
}
set chain_count [scan_chain_count]
set entries {}
set traces {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set traces $chain [trace_chain $chain]
}

# Hand-off file
set handoff_dir $::env(BUILD_DIR)/handoff
file mkdir $handoff_dir
set file [open $handoff_dir/chains.txt w]
puts $file "# Generated by flow/metrics/chains.tcl from $::env(STAGE).odb of $design; do not edit"
puts $file "design $design"
puts $file "stage $::env(STAGE)"
puts $file "shift test_mode=1 scan_en=1 clk=10ns ring_clk=10ns in_phase"
puts $file "capture_rule a capture cycle pulses exactly one of clk and ring_clk, never both"
puts $file "chains $chain_count"
dict for {chain trace} $traces {
  lassign $trace status detail cells
  set flops [llength [lsearch -all -index 0 $cells flop]]
  if {$status eq "ok"} {
    puts $file "chain chain$chain in scan_in\[$chain\] out scan_out\[$chain\] length $flops inversion $detail cells [llength $cells]"
  } else {
    puts $file "chain chain$chain in scan_in\[$chain\] out scan_out\[$chain\] length -1 inversion - cells [llength $cells] broken"
  }
  set position 0
  foreach item $cells {
    puts $file "cell [incr position] [join $item { }]"
  }
}
close $file
puts "wrote $handoff_dir/chains.txt"

# Figures
set lengths {}
set top_lengths {}
set broken {}
dict for {chain trace} $traces {
  lassign $trace status detail cells
  if {$status ne "ok"} {
    lappend broken "chain$chain ($detail)"
    continue
  }
  lappend lengths [llength [lsearch -all -index 0 $cells flop]]
  lappend top_lengths [llength [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $cells flop] $design]]
}
puts "design $design, stage $::env(STAGE), $chain_count chains"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "chain lengths $shortest to $longest flops, [expr {[tcl::mathop::+ {*}$lengths]}] in all"
  if {[llength $copies]} {
    puts "top flops on a chain [tcl::mathfunc::min {*}$top_lengths] to [tcl::mathfunc::max {*}$top_lengths]"
  }
}

# Checks
check [expr {[llength $broken] == 0}] "every chain traced from scan_in to scan_out[listed $broken]"
if {[llength $lengths]} {
  check [expr {$longest <= $max_flops}] "no chain over $max_flops flops (longest $longest)"
  set spread [expr {double($longest - $shortest) / $shortest}]
  check [expr {$spread <= $max_spread}] [format "chain lengths within %.0f %% of each other (%d to %d, %.2f %%)" \
    [expr {100 * $max_spread}] $shortest $longest [expr {100 * $spread}]]
} else {
  check 0 "chain lengths: no chain traced"
}

# Chain count against the package, and at the top chain j below the copies' count through copy
# j / n at its chain j mod n; the top's own chains follow and enter no copy
set package [open rtl/common/ssb_pkg.sv]
set text [read $package]
close $package
regexp {\mSCAN_CHAINS\s*=\s*([0-9]+)} $text -> per_copy
regexp {\mCOPIES\s*=\s*([0-9]+)} $text -> copy_count
regexp {\mTOP_CHAINS\s*=\s*([0-9]+)} $text -> top_own
set expected [expr {[llength $copies] ? $copy_count * $per_copy + $top_own : $per_copy}]
check [expr {$chain_count == $expected}] "$chain_count chains, as ssb_pkg sets ($expected)"
if {[llength $copies]} {
  set misrouted {}
  set names [lsort -dictionary $copies]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain < $copy_count * $per_copy} {
      set want [list [lindex $names [expr {$chain / $per_copy}]] "scan_in\[[expr {$chain % $per_copy}]\]"]
      if {![dict exists $entries $chain] || [dict get $entries $chain] ne $want} { lappend misrouted "chain$chain" }
    } elseif {[dict exists $entries $chain]} {
      lappend misrouted "chain$chain"
    }
  }
  check [expr {[llength $misrouted] == 0}] "chain j below [expr {$copy_count * $per_copy}] runs through copy j / $per_copy at its chain j mod $per_copy, the others through none[listed $misrouted]"
}

# Each scan flop on one chain, and no TAP or reset synchronizer flop on any
set seen {}
set forbidden {}
dict for {chain trace} $traces {
  foreach item [lindex $trace 2] {
    lassign $item kind level name master
    if {$kind ne "flop" || $level ne $design} continue
    dict incr seen $name
  }
  foreach item [lindex $trace 2] {
    lassign $item kind level name master
    if {$kind ne "flop"} continue
    foreach pattern $never_on_chain {
      if {[string match $pattern $name]} { lappend forbidden "$level/$name" }
    }
    if {[string match DFFASR* $master]} { lappend forbidden "$level/$name" }
  }
}
# A free spare flop has its clock tied low and stays off the chains; a used one is a scan flop
# like any other
set strays {}
set doubles {}
set free_spares {}
set used_spares {}
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} continue
  set name [$inst getName]
  if {[spare_kind $inst] eq "flop"} {
    if {![spare_used $inst]} {
      lappend free_spares $name
      continue
    }
    lappend used_spares $name
  }
  set count [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
  if {$count == 0} { lappend strays $name }
  if {$count > 1} { lappend doubles $name }
}
puts "unused spare flops, on no chain and not counted: [llength $free_spares]"
if {[llength $free_spares]} { puts "  [join [lsort -dictionary $free_spares] { }]" }
puts "used spare flops, counted as scan flops: [llength $used_spares]"
if {[llength $used_spares]} { puts "  [join [lsort -dictionary $used_spares] { }]" }
check [expr {[llength $strays] == 0 && [llength $doubles] == 0}] \
  "each scan flop of $design on exactly one chain ([llength $strays] on none, [llength $doubles] on several; [llength $used_spares] used spare flops among them, [llength $free_spares] free ones apart)[listed [concat $strays $doubles]]"
check [expr {[llength $forbidden] == 0}] "no TAP or reset synchronizer flop on a chain[listed $forbidden]"

# Lockup latches: between two flops of different clocks or levels, a low-transparent latch on
# the launching flop's clock. A port is no flop and needs none.
set missing {}
set wrong {}
set bad_ends {}
dict for {chain trace} $traces {
  lassign $trace status detail cells
  set launcher ""
  set between {}
  foreach item [concat $cells [list [list port $design scan_out - - 0 0]]] {
    lassign $item kind level name master clock
    if {$kind eq "latch"} {
      lappend between $item
      continue
    }
    if {$kind ni {flop port}} continue
    if {$kind eq "flop" && $launcher ne ""} {
      lassign $launcher - launch_level launch_name - launch_clock
      if {$level ne $launch_level || $clock ne $launch_clock} {
        set good [lsearch -all -inline -index 4 [lsearch -all -inline -glob -index 3 $between DLL*] $launch_clock]
        if {[llength $between] == 0} {
          lappend missing "chain$chain after $launch_level/$launch_name"
        } elseif {[llength $good] == 0} {
          lappend wrong "chain$chain after $launch_level/$launch_name"
        }
      }
    }
    if {$kind eq "port" && $launcher ne ""} {
      foreach pattern $never_last {
        if {[string match $pattern [lindex $launcher 2]]} { lappend bad_ends "chain$chain ([lindex $launcher 2])" }
      }
    }
    set launcher $item
    set between {}
  }
}
check [expr {[llength $missing] == 0}] "a lockup latch between flops of different clocks or levels[listed $missing]"
check [expr {[llength $wrong] == 0}] "every lockup latch low-transparent on the launching clock[listed $wrong]"
check [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage[listed $bad_ends]"

puts "chains $design $::env(STAGE): $failures failures"
exit [expr {$failures > 0}]
