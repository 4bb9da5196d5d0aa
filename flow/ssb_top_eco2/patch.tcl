# Metal-only ECO on the signed-off top with spares: the new registers' cones, mapped onto the
# spare kinds, take a cluster each; their ties are lifted, the flops join a clock leaf, scan_en and
# a chain, the IDCODE version moves to the patch's, and the changed nets are routed again with
# every cell where it was
source flow/ssb_top/setup.tcl
# Threads pinned, since the router gives the same result only at the same count
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
source flow/ssb_top_eco2/spares.tcl
set base_dir $::env(BASE_DIR)
source $::env(PATCH)
set status_bit_register {u_ring_node.read_data[2]$_DFFE_PP_}
set prefix eco2_
# No spare is taken farther than the plan's reach from its target (um)
set spare_reach 80.0

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_longest $scan_longest
collect_free_spares

# Base timing at the slow corner, from placement estimates, for the weights of the cones' sources
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
estimate_parasitics -placement
set cycle [get_property [get_clocks clk] period]

proc flop_qn {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no $name" }
  return [[$inst findITerm QN] getNet]
}

# The logical patch
# Each register's output gets its net first, so that the cones can name it
set register_qn [dict create]
foreach entry $patch_registers {
  lassign $entry name master pins
  if {![string match DFFHQNx1_* $master]} { error "eco: register $name is a $master, and the spares hold SDFHx1 only" }
  dict set register_qn $name [new_net ${prefix}[regsub -all {[^A-Za-z0-9_]} $name _]_qn]
}

# A port's signal as the layout carries it: behind its port buffer, where it has one, so that no
# patch cell loads a port directly
proc port_signal {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# A patch input: a register's output or a port in the database, or a net of the patch
set patch_map [dict create]
proc resolve {ref} {
  global block patch_map register_qn
  switch -- [lindex $ref 0] {
    port {
      return [port_signal [lindex $ref 1]]
    }
    pin {
      if {[dict exists $register_qn [lindex $ref 1]]} { return [dict get $register_qn [lindex $ref 1]] }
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

# The clk side's reset, as the layout's reset mux after u_rst_sync drives it (high out of reset)
set reset_mux NULL
foreach iterm [[flop_qn u_rst_sync.u_stage2] getITerms] {
  if {[$iterm isInputSignal] && [function_of [[[$iterm getInst] getMaster] getName]] eq "OA222"} { set reset_mux [$iterm getInst] }
}
if {$reset_mux eq "NULL"} { error "eco: no reset mux behind u_rst_sync.u_stage2" }
set running [[output_iterm $reset_mux] getNet]

# The cones rebuild that reset from rst_n, test_mode and the synchronizer. Each cone net that is a
# function of those three alone is compared with the mux by its truth table (bit i is the value at
# test_mode, rst_n and the synchronizer's QN given by bits 2, 1 and 0 of i), and the layout's net,
# or an inverter that the layout already has on it, stands in.
set tables [dict create [port_signal test_mode] 0xF0 [port_signal rst_n] 0xCC \
  [flop_qn u_rst_sync.u_stage2] 0xAA]
set running_table [expr {(0xF0 & 0xCC) | (~0xF0 & 0xAA & 0xFF)}]
set reset_twin [layout_twin INVx1_ASAP7_75t_R [list A $running]]
# The stand-ins keep their tables, so that the cone nets behind them are compared as well
dict set tables $running $running_table
if {$reset_twin ne "NULL"} { dict set tables [[output_iterm $reset_twin] getNet] [expr {~$running_table & 0xFF}] }

# Cones in order from their inputs. A cell whose function and inputs a cell of the layout
# already has takes no spare: its output stands in.
set cells {}
set shared 0
set reset_shared 0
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
  set table [truth_table [function_of $master] $inputs $tables]
  if {$table ne "" && $table == $running_table} {
    dict set patch_map [lindex $output 1] $running
    incr reset_shared
    continue
  }
  if {$table ne "" && $table == (~$running_table & 0xFF) && $reset_twin ne "NULL"} {
    dict set patch_map [lindex $output 1] [[output_iterm $reset_twin] getNet]
    incr reset_shared
    continue
  }
  # Without such an inverter, one spare inverter on the mux's net stands in for the cone
  if {$table ne "" && $table == (~$running_table & 0xFF)} {
    set master INVx1_ASAP7_75t_R
    set inputs [list A $running]
    set output [list Y [lindex $output 1]]
    incr reset_shared
  }
  set match [layout_twin $master $inputs]
  if {$match ne "NULL"} {
    dict set patch_map [lindex $output 1] [[output_iterm $match] getNet]
    if {$table ne ""} { dict set tables [[output_iterm $match] getNet] $table }
    incr shared
    continue
  }
  set net [new_net ${prefix}net_[lindex $output 1]]
  dict set patch_map [lindex $output 1] $net
  if {$table ne ""} { dict set tables $net $table }
  lappend cells [list $name $master [dict merge $inputs [list [lindex $output 0] $net]]]
}
puts "eco: [llength $patch_registers] registers, [llength $cells] cells to map onto spares, $shared found in the layout, $reset_shared nets of the clk side's reset taken from the layout"

# Registers: D from the cones; clock, scan enable and scan in come later
set flops {}
foreach entry $patch_registers {
  lassign $entry name master pins
  set connections [list QN [dict get $register_qn $name]]
  foreach {pin ref} $pins {
    if {$pin ne "QN"} { dict set connections $pin [resolve $ref] }
  }
  lappend flops [list $name SDFHx1_ASAP7_75t_R $connections]
}

# Status term at read_data[2]: SEQ_STATUS bit 2 read 0 before, so the new next state is the old
# one or a read of SEQ_STATUS (address 0x03) that the clk side takes while the flag is set. The
# address flops give QN, so bits 7 to 2 must read 1 there and bits 1 and 0 must read 0.
set status_register [$block findInst $status_bit_register]
if {$status_register eq "NULL"} { error "eco: no $status_bit_register" }
set term_nets [dict create old [[$status_register findITerm D] getNet]]
foreach bit {0 1 2 3 4 5 6 7} { dict set term_nets q$bit [flop_qn "u_ring_node.reg_addr\[$bit\]\$_DFFE_PP_"] }
dict set term_nets valid_qn [flop_qn {u_ring_node.reg_valid$_DFFE_PP_}]
dict set term_nets running $running
dict set term_nets flag_qn [dict get $register_qn {u_iq_overrun.overrun$_DFFE_PP_}]


set term_cells {
  high_addr AND4x1_ASAP7_75t_R {A q7 B q6 C q5 D q4}
  mid_addr AND3x1_ASAP7_75t_R {A q3 B q2 C running}
  low_addr NOR2x1_ASAP7_75t_R {A q1 B q0}
  read_flag NOR2x1_ASAP7_75t_R {A valid_qn B flag_qn}
  high_half NAND2x1_ASAP7_75t_R {A high_addr B mid_addr}
  low_half NAND2x1_ASAP7_75t_R {A low_addr B read_flag}
  term NOR2x1_ASAP7_75t_R {A high_half B low_half}
  next OR2x2_ASAP7_75t_R {A old B term}
}
foreach {role master pins} $term_cells {
  set connections {}
  foreach {pin source} $pins { dict set connections $pin [dict get $term_nets $source] }
  set net [new_net ${prefix}status_${role}]
  dict set connections Y $net
  dict set term_nets $role $net
  lappend cells [list ${prefix}status_$role $master $connections]
}
puts "eco: status term at [$status_register getName]/D, [expr {[llength $term_cells] / 3}] cells"

# Spares, a cluster for each new register's cone and one for the status term's, which the
# layout's read_data[2] loads. Cells whose output nothing reads any more (behind a reset net that
# the layout gave) are dropped first.
set reset_nets [list $running 0]
if {$reset_twin ne "NULL"} { lappend reset_nets [[output_iterm $reset_twin] getNet] 1 }
set cells [drop_unread $cells $flops [list [dict get $term_nets next]]]
lassign [map_onto_spares [concat $flops $cells] [list [dict get $term_nets next] $status_register]] patch used
if {[llength $substituted]} { puts "eco: [llength $substituted] cells made of other spare kinds: [join $substituted {, }]" }

# Reset taps. A spare pin on the mux's net or its inverter's reads instead the net of the layout's
# reset tree with that polarity that comes soonest, counting its arrival and 1 ps a um to the spare.
# Only nets driven by an x4 cell or stronger qualify: the mux (an x2) and the weak inverters near
# the root would slow every clk-side reset with each wire that they gain.
set taps {}
foreach entry [signal_tree $running] {
  lassign $entry net polarity
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {x([0-9]+)} [[[$driver getInst] getMaster] getName] -> drive] || $drive < 4} continue
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] arrival]]
  lappend taps [list $net $polarity [location [$driver getInst]] $arrival]
}
proc reset_tap {polarity point} {
  global taps
  set best NULL
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_polarity place arrival
    set cost [expr {$arrival + [um [distance $place $point]]}]
    if {$tap_polarity == $polarity && $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} { error "eco: the reset tree has no strong net of polarity $polarity" }
  return $best
}
set tapped [dict create]
set patch [lmap entry $patch {
  lassign $entry name master connections
  dict for {pin net} $connections {
    if {[dict exists $reset_nets $net]} {
      set tap [reset_tap [dict get $reset_nets $net] [location [dict get $used $name]]]
      dict set connections $pin $tap
      dict incr tapped [$tap getName]
    }
  }
  list $name $master $connections
}]
puts "eco: reset taps [join [lmap {net count} $tapped { format "%s (%d)" $net $count }] {, }]"

set farthest 0.0
foreach entry $patch {
  lassign $entry name master connections
  set spare [dict get $used $name]
  take_spare $spare $connections
  set gap [um [dict get $::spare_gap $name]]
  if {$gap > $farthest} { set farthest $gap }
}
puts [format "eco: %d spares used, at most %.1f um from their cones' anchors" [dict size $used] $farthest]
connect [$block findInst $status_bit_register] D [dict get $term_nets next]

# Clock and scan enable of each used spare flop from the nearest top flop on the clk port
set plain_flops {}
foreach name $clk_registers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend plain_flops $inst }
}
set registers [dict create]
foreach entry $flops {
  set name [lindex $entry 0]
  set inst [dict get $used $name]
  dict set registers $name $inst
  set nearest NULL
  set best inf
  foreach flop $plain_flops {
    set gap [distance [location $flop] [location $inst]]
    if {$gap < $best} { set nearest $flop; set best $gap }
  }
  if {$nearest eq "NULL"} { error "eco: no clk flop near $name" }
  connect $inst CLK [[$nearest findITerm CLK] getNet]
  connect $inst SE [[$nearest findITerm SE] getNet]
  puts [format "eco: %s as %s on %s beside %s (%.1f um)" $name [$inst getName] [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [um $best]]
}

# IDCODE version
# Each version bit that the patch changes moves from one tie of its pair to the other. The two
# ties swap nets, so that the one left behind keeps the open net that the other had and no cell
# is left without a connection (sign-off would count it as removed).
proc idcode_version {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {IDCODE_VERSION = 4'h([0-9a-fA-F])} $text -> digit]} { error "eco: no IDCODE_VERSION in $file" }
  return [scan $digit %x]
}

set base_version [idcode_version rtl/common/ssb_pkg.sv]
set eco_version [idcode_version $::env(ECO_PKG)]
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($eco_version >> $bit) & 1}]
  if {$value == (($base_version >> $bit) & 1)} continue
  set name u_tap.u_version_$bit
  set low [$block findInst $name.u_tie_low]
  set high [$block findInst $name.u_tie_high]
  if {$low eq "NULL" || $high eq "NULL"} { error "eco: no tie pair $name" }
  if {$value} {
    lassign [list $low L $high H] from from_pin to to_pin
  } else {
    lassign [list $high H $low L] from from_pin to to_pin
  }
  set bit_net [[$from findITerm $from_pin] getNet]
  set open_net [[$to findITerm $to_pin] getNet]
  if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2 || ($open_net ne "NULL" && [llength [$open_net getITerms]] > 1)} {
    error "eco: $name does not read [expr {1 - $value}] from its tie"
  }
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  [$from findITerm $from_pin] disconnect
  if {$open_net ne "NULL"} {
    [$to findITerm $to_pin] disconnect
    connect $from $from_pin $open_net
  }
  connect $to $to_pin $bit_net
  $from setDoNotTouch 1
  $to setDoNotTouch 1
  puts "eco: $name moved from [$from getName] to [$to getName]"
}
puts [format "eco: IDCODE version %d to %d" $base_version $eco_version]

# Scan: the used flops join the exit segments with room, nearest first
join_chains $registers $::env(PART_CHAINS) $chain_longest

# Routing of every net with new or changed pins, every cell where it was
route_changed_nets $build_dir/reports/7_1_patch.drc.rpt
check_placement -verbose
puts "eco: [llength $new_nets] nets added, [llength [lsort -unique $changed_nets]] nets routed again, no cell added, moved or resized"
save_stage $build_dir 7_1_patch
