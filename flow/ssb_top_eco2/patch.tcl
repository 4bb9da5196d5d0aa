# Release 1.2 functional ECO on the signed-off top: the cones of the new registers from the
# patched synthesis, the status term at read_data[2], placement in free sites with every
# signed-off cell locked, clock and scan_en pins from the nearest top flop, the new flops in
# the exit segments with room, then an incremental route of the changed nets
source flow/ssb_top/setup.tcl
# Threads pinned, since the router gives the same result only at the same count
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
set base_dir $::env(BASE_DIR)
source $::env(PATCH)
source flow/ssb_top_eco1/fill.tcl
set status_bit_register {u_ring_node.read_data[2]$_DFFE_PP_}

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Chains, flops
set chain_longest $scan_longest
set prefix eco1_
set new_insts {}
set new_nets {}
set changed_nets {}

proc new_net {name} {
  global block new_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
  }
  return $net
}

proc new_inst {master_name name} {
  global block db new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  return $inst
}

proc touched {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial]} { lappend changed_nets $net }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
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

proc scan_twin {master_name} {
  if {![regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_} twin]} { error "eco: no scan twin for $master_name" }
  return $twin
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The new flops first, in their scan twins, so that the cones can name their outputs
set registers {}
foreach entry $patch_registers {
  lassign $entry name master pins
  set inst [new_inst [scan_twin $master] [regsub -all {([][])} $name {\\\1}]]
  dict set registers $name $inst
  connect $inst QN [new_net ${prefix}[regsub -all {[^A-Za-z0-9_]} $name _]_qn]
}

# A patch input: a register's output or a port in the database, or a net of the patch
set patch_map [dict create]
proc resolve {ref} {
  global block patch_map
  switch -- [lindex $ref 0] {
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $ref 1]" }
      return [$bterm getNet]
    }
    pin {
      set inst [$block findInst [lindex $ref 1]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $ref 1] in the layout" }
      set net [[$inst findITerm [lindex $ref 2]] getNet]
      if {$net eq "NULL"} { error "eco: [lindex $ref 1]/[lindex $ref 2] drives no net" }
      return $net
    }
    new {
      if {![dict exists $patch_map [lindex $ref 1]]} { error "eco: [lindex $ref 1] is used before it is made" }
      return [dict get $patch_map [lindex $ref 1]]
    }
  }
  error "eco: bad reference $ref"
}

# Cones in order from their inputs. A cell whose function and inputs a cell of the layout
# already has is not copied: its output stands in.
set copied 0
set shared 0
foreach entry $patch_cells {
  lassign $entry name master pins
  set inputs {}
  set output ""
  foreach {pin ref} $pins {
    if {[lindex $ref 0] eq "new" && ![dict exists $patch_map [lindex $ref 1]]} {
      set output [list $pin [lindex $ref 1]]
    } else {
      dict set inputs $pin [resolve $ref]
    }
  }
  if {$output eq ""} { error "eco: $name has no output of its own" }

  set match NULL
  set first [lindex [dict values $inputs] 0]
  foreach net [buffer_class $first] {
    foreach iterm [$net getITerms] {
      set candidate [$iterm getInst]
      if {$match ne "NULL" || ![$iterm isInputSignal]} continue
      if {[function_of [[$candidate getMaster] getName]] ne [function_of $master]} continue
      set same 1
      dict for {pin input} $inputs {
        set other [$candidate findITerm $pin]
        if {$other eq "NULL" || [$other getNet] eq "NULL" || [lsearch -exact [buffer_class $input] [$other getNet]] < 0} {
          set same 0
          break
        }
      }
      if {$same} { set match $candidate }
    }
  }
  if {$match ne "NULL"} {
    dict set patch_map [lindex $output 1] [[output_iterm $match] getNet]
    incr shared
    continue
  }

  set inst [new_inst $master $name]
  dict for {pin input} $inputs { connect $inst $pin $input }
  set net [new_net ${prefix}net_[lindex $output 1]]
  connect $inst [lindex $output 0] $net
  dict set patch_map [lindex $output 1] $net
  incr copied
}
puts "eco: [llength $patch_registers] registers, $copied cells copied, $shared found in the layout"

foreach entry $patch_registers {
  lassign $entry name master pins
  foreach {pin ref} $pins {
    if {$pin eq "QN"} continue
    connect [dict get $registers $name] $pin [resolve $ref]
  }
}

# Status term at read_data[2]: SEQ_STATUS bit 2 read 0 before, so the new next state is the old
# one or a read of SEQ_STATUS (address 0x03) that the clk side takes while the flag is set
set status_register [$block findInst $status_bit_register]
if {$status_register eq "NULL"} { error "eco: no $status_bit_register" }
set old_d [[$status_register findITerm D] getNet]
proc flop_qn {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no $name" }
  return [[$inst findITerm QN] getNet]
}
set addr_qn {}
foreach bit {0 1 2 3 4 5 6 7} { lappend addr_qn [flop_qn "u_ring_node.reg_addr\[$bit\]\$_DFFE_PP_"] }
set valid_qn [flop_qn {u_ring_node.reg_valid$_DFFE_PP_}]
set flag_qn [[[dict get $registers {u_iq_overrun.overrun$_DFFE_PP_}] findITerm QN] getNet]

# The clk side's reset, as the layout's reset mux after u_rst_sync drives it (high out of reset)
set reset_mux NULL
foreach iterm [[flop_qn u_rst_sync.u_stage2] getITerms] {
  if {[$iterm isInputSignal] && [function_of [[[$iterm getInst] getMaster] getName]] eq "OA222"} { set reset_mux [$iterm getInst] }
}
if {$reset_mux eq "NULL"} { error "eco: no reset mux behind u_rst_sync.u_stage2" }
set running [[output_iterm $reset_mux] getNet]

set term_cells {
  high_addr AND3x1_ASAP7_75t_R {A 7 B 6 C 5}
  mid_addr AND3x1_ASAP7_75t_R {A 4 B 3 C 2}
  low_addr NOR2x1_ASAP7_75t_R {A 1 B 0}
  read_flag NOR2x1_ASAP7_75t_R {A valid B flag}
  term AND5x1_ASAP7_75t_R {A high_addr B mid_addr C low_addr D read_flag E running}
  next OR2x2_ASAP7_75t_R {A old B term}
}
set term_nets [dict create valid $valid_qn flag $flag_qn running $running old $old_d]
foreach bit {0 1 2 3 4 5 6 7} { dict set term_nets $bit [lindex $addr_qn $bit] }
foreach {role master pins} $term_cells {
  set inst [new_inst $master ${prefix}status_$role]
  foreach {pin source} $pins { connect $inst $pin [dict get $term_nets $source] }
  set net [new_net ${prefix}status_${role}_out]
  connect $inst Y $net
  dict set term_nets $role $net
}
connect $status_register D [dict get $term_nets next]
puts "eco: status term at [$status_register getName]/D, [llength $term_cells] cells / 3"

# Placement. Each new cell starts at the mean place of the cells it connects to on nets of few
# pins, and is then legalized into free sites while every other cell is locked.
set anchors [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [lsearch -exact $new_insts $neighbour] >= 0} continue
      lappend points [location $neighbour]
    }
  }
  dict set anchors [$inst getName] $points
}
set places [dict create]
foreach inst $new_insts {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] == 0} { set points [list [location $status_register]] }
  set x 0; set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# A few rounds of pulling each new cell toward its new neighbours as well
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set points [dict get $anchors [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [lsearch -exact $new_insts $neighbour] >= 0} {
          lappend points [dict get $places [$neighbour getName]]
        }
      }
    }
    if {[llength $points] == 0} continue
    set x 0; set y 0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Filler cells near each target step aside while the new cells are legalized, and all but those
# under a new cell go back
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set aside [fill_step_aside [dict values $places]]
legalize_only $new_insts
puts "eco: [llength $aside] filler cells stepped aside, [fill_restore $aside $new_insts] of them under new cells"
set farthest 0.0
foreach inst $new_insts {
  set moved [um [distance [location $inst] [dict get $places [$inst getName]]]]
  if {$moved > $farthest} { set farthest $moved }
}
puts [format "eco: %d cells placed, at most %.1f um from their targets" [llength $new_insts] $farthest]

# Inputs on nets that fan out through buffers take the copy nearest to their cell
set rehooked 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    set class [buffer_class $net]
    if {[llength $class] < 2} continue
    set best $net
    set best_distance inf
    foreach member $class {
      set driver NULL
      foreach other [$member getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq "NULL"} continue
      set gap [distance [location $driver] [location $inst]]
      if {$gap < $best_distance} { set best $member; set best_distance $gap }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touched $best
      incr rehooked
    }
  }
}
puts "eco: $rehooked inputs moved to a nearer buffered copy of their signal"

# Clock and scan enable of each new flop from the nearest top flop on the same clock port
set plain_flops {}
foreach name $clk_registers {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lsearch -exact $new_insts $inst] < 0} { lappend plain_flops $inst }
}
dict for {name inst} $registers {
  set nearest NULL
  set best inf
  foreach flop $plain_flops {
    set gap [distance [location $flop] [location $inst]]
    if {$gap < $best} { set nearest $flop; set best $gap }
  }
  if {$nearest eq "NULL"} { error "eco: no clk flop near $name" }
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  connect $inst SE [[$nearest findITerm SE] getNet]
  puts [format "eco: %s on %s beside %s (%.1f um)" $name [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [um $best]]
}

# Scan. A copy chain with an exit segment ends on a top flop ahead of the scan_out port buffer;
# those below the longest chain take the new flops, nearest first.
set part_lengths [dict create]
set file [open $::env(PART_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain \S+ in scan_in\[([0-9]+)\] out \S+ length ([0-9]+)} $line -> index length]} {
    dict set part_lengths $index $length
  }
}
close $file
set copy_chains [scan_chain_count ssb_part]
if {[dict size $part_lengths] != $copy_chains} { error "eco: [dict size $part_lengths] partition chains read, $copy_chains expected" }

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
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

set copies 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "ssb_part"} { incr copies } }
set room {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  if {$chain >= $copies * $copy_chains} continue
  lassign [scan_source [$bterm getNet]] driver entry
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
  # Top flops of the exit segment, back to its lockup latch
  set count 0
  set flop [$driver getInst]
  while {[string match SDFH* [[$flop getMaster] getName]]} {
    incr count
    lassign [scan_source [[$flop findITerm SI] getNet]] previous -
    if {$previous eq "NULL"} { error "eco: chain $chain breaks behind [$flop getName]" }
    set flop [$previous getInst]
  }
  set length [expr {[dict get $part_lengths [expr {$chain % $copy_chains}]] + $count}]
  if {$length < $chain_longest} {
    lappend room [list $chain [expr {$chain_longest - $length}] $driver $entry $length]
  }
}
puts "eco: [llength $room] exit segments with room: [join [lmap r $room {format {%d (%d)} [lindex $r 0] [lindex $r 4]}] {, }]"

# Nearest first: every pair of new flop and chain by distance, each chain to its room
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

# In each chain the new flops go between the last flop and the port buffer, in the order of the
# shortest path between them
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
  puts [format "eco: chain %d, %d to %d flops: %s" $chain $length [expr {$length + [llength $best]}] [join $best {, }]]
}

# Routing of every net with new or moved pins
set changed_nets [lsort -unique [concat $changed_nets $new_nets]]
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/7_1_patch.drc.rpt
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
puts "eco: [llength $new_insts] cells and [llength $new_nets] nets added, [llength $changed_nets] nets routed again"
save_stage $build_dir 7_1_patch
