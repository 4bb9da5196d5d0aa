# Top ECO on the routed layout, one mode and corner a session as sign-off times them (ECO_MODE,
# ECO_CORNER, from stage ECO_FROM to ECO_TO): the delay line, slew and setup in func at the slow
# corner, hold at the fast corner in every mode, then the router's markers
set corner $::env(ECO_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/ssb_top/setup.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
source flow/ssb_top/eco_timing.tcl
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode_sdc constraints/ssb_top_$mode.sdc

read_db $build_dir/$from.odb

proc slacks {} {
  global corner
  format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]
}

# How far the top's registers lead the copies': each copy's clock pin plus its registers' mean
# insertion at that pin's slew, from the partition's own table, against the top's registers
proc measured_lead {copy_pins insertion} {
  set scene [[lindex [sta::scenes] 0] name]
  set times {}
  foreach pin $copy_pins {
    set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_min_rise]) / 2}]
    lappend times [expr {[mean_pin_arrival [list $pin] clk $scene] + [table_value $insertion $slew]}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] - [mean_clock_arrival clk]}
}

# Linear interpolation in a table of {x y ...} pairs, x rising; x must lie within the table
proc table_value {table x} {
  foreach {x0 y0} [lrange $table 0 end-2] {x1 y1} [lrange $table 2 end] {
    if {$x >= $x0 && $x <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  error "eco: $x lies outside the table {$table}"
}

# Extracted timing before any change, with sign-off's extraction and its order of reading
load_signoff_corners $build_dir ${to}_before $mode_sdc $platform_dir $part_dir
puts "eco: $mode before\n[slacks]"

# Delay line
# The tree stage sizes the line on estimated clock wires, and routing makes the top's deeper
# branch faster than estimated, so the top's registers come out further ahead of the copies'
# than register_lead (runs/top_skew_1.rst). Here each change at the line's last stage, and each
# size of the registers' root buffer, is tried on the extracted timing, and the one that brings
# the lead nearest to register_lead is kept. The first stage is never changed, so the port's net,
# which also feeds the copies' trunk, keeps its wires, unless the line has no stage and one is
# added on that net. A line of one stage therefore moves only by whole stages, and the root's
# size gives the finer step.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set copies [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ssb_part" ? [$inst getName] : [continue]}
  }]]
  set copy_pins [get_pins [lmap name $copies { string cat $name /clk }]]
  source $part_dir/abstract/ssb_part_insertion_slow.tcl
  set insertion $copy_register_insertion
  set lead_before [measured_lead $copy_pins $insertion]

  set root [$block findInst clk_registers_root]
  set root_input [$root findITerm A]
  set line_net [$root_input getNet]
  set line [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match clk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  foreach inst [concat [list $root] [lmap name $line { $block findInst $name }]] {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
  set masters [lsort -unique [lmap cell [get_lib_cells [concat */BUFx*_ASAP7_75t_* $hold_cells]] { get_name $cell }]]
  set port_x [um [[[$block findBTerm clk] getBBox] xCenter]]
  set added clk_delay_[expr {[llength $line] + 1}]
  set added_x [expr {$port_x - 1.0 * ([llength $line] + 1)}]

  # Trials: the last stage resized or dropped, a stage added behind it, or the root resized
  set trials [list [list keep {} $lead_before]]
  set tail [expr {[llength $line] > 1 ? [lindex $line end] : ""}]
  if {$tail ne ""} {
    set tail_inst [$block findInst $tail]
    set tail_master [[$tail_inst getMaster] getName]
    foreach master $masters {
      if {$master eq $tail_master} continue
      replace_cell $tail $master
      lappend trials [list resize $master [measured_lead $copy_pins $insertion]]
    }
    replace_cell $tail $tail_master
    set tail_input [[$tail_inst findITerm A] getNet]
    $root_input disconnect
    $root_input connect $tail_input
    lappend trials [list drop {} [measured_lead $copy_pins $insertion]]
    $root_input disconnect
    $root_input connect $line_net
  }
  foreach master $masters {
    $root_input disconnect
    $root_input connect [trunk_buffer $master $added $added_x 1.0 $line_net]
    lappend trials [list add $master [measured_lead $copy_pins $insertion]]
    set net [$root_input getNet]
    $root_input disconnect
    odb::dbInst_destroy [$block findInst $added]
    odb::dbNet_destroy $net
    $root_input connect $line_net
  }
  set root_master [[$root getMaster] getName]
  foreach master $masters {
    if {$master eq $root_master} continue
    replace_cell clk_registers_root $master
    lappend trials [list root $master [measured_lead $copy_pins $insertion]]
  }
  replace_cell clk_registers_root $root_master
  set best [lindex [lsort -real -index 0 [lmap trial $trials {
    list [expr {abs([lindex $trial 2] - $register_lead)}] {*}$trial
  }]] 0]
  lassign $best gap line_change line_master lead_expected
  puts [format "eco: delay line of %d, %d changes tried, best: %s, lead %.1f ps expected" \
    [llength $line] [llength $trials] [string trim "$line_change $line_master"] $lead_expected]
}

# Repair
# scan_en and test_mode are held by case analysis in every mode, which leaves their trees without
# slew, so the case is lifted for the slew repair. Only ends that miss the margins are touched.
# The test modes time the resets as inputs and the scan ports at 10 ns, so their hold is
# repaired in sessions of their own.
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
  # The earlier stages padded hold on estimated wires, which put the clock's branches up to 35 ps
  # apart from where extraction puts them, and left paths such as copy 7 into the east LLR stage
  # 70 ps over the margin at FF. Their hold buffers go, and the fast sessions pad again.
  set hold_names [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]
  if {[llength $hold_names]} {
    remove_buffers {*}[get_cells $hold_names]
    puts "eco: [llength $hold_names] hold buffers of the earlier stages taken out"
  }
  # The chosen change, with the wires of the nets that it touches taken off for the router
  set touched {}
  switch $line_change {
    resize {
      replace_cell $tail $line_master
      set touched [list $tail_input $line_net]
      set line_text "$tail $tail_master resized to $line_master"
    }
    drop {
      $root_input disconnect
      $root_input connect $tail_input
      odb::dbInst_destroy $tail_inst
      odb::dbNet_destroy $line_net
      set touched [list $tail_input]
      set line_text "$tail dropped"
    }
    root {
      replace_cell clk_registers_root $line_master
      set touched [list $line_net [[$root findITerm Y] getNet]]
      set line_text "clk_registers_root $root_master resized to $line_master"
    }
    add {
      set net [trunk_buffer $line_master $added $added_x 1.0 $line_net]
      $root_input disconnect
      $root_input connect $net
      set touched [list $line_net $net]
      set line_text "$added $line_master added"
    }
    default {
      set line_text "line kept"
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set line_nets [lmap net $touched { $net getName }]
  keep_trunk

  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5
} else {
  # The copies' scan_in pins are ordinary hold ends here. Timed as sign-off times them, only
  # those under the margin get hold cells (38 of 144 on release 1.1's layout); the others keep
  # their plain port buffers.
  unset_dont_use [get_lib_cells $hold_cells]
  layout_repair_hold_missed $eco_hold_margin
}
set padded [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? 1 : [continue]} }]]
puts "eco: $padded hold buffers in the layout after this session"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/$to.eco.drc.rpt
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect

# Markers
# Each net named in a marker loses its wires and is routed again on fresh guides; supply nets
# belong to the grid and are left to it.
drt::check_drc -output_file $build_dir/reports/$to.before.drc.rpt
set nets [marker_nets $build_dir/reports/$to.before.drc.rpt]
puts "eco: [marker_count $build_dir/reports/$to.before.drc.rpt] markers before, [llength $nets] signal nets in them"
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/$to.reroute.drc.rpt
}
drt::check_drc -output_file $build_dir/reports/$to.drc.rpt
puts "eco: [marker_count $build_dir/reports/$to.drc.rpt] markers after"
global_connect
check_placement -verbose
save_stage $build_dir $to

# Timing, the netlist and the SPEF of the stage, from sign-off's extraction
write_verilog $build_dir/$to.v
load_signoff_corners $build_dir $to $mode_sdc $platform_dir $part_dir
report_stage $build_dir $to
puts "eco: $mode after\n[slacks]"
if {$corner eq "slow"} {
  puts [format "eco: register lead at SS %.1f ps before, %.1f ps after, aim %.1f ps (%s; nets rerouted: %s)" \
    $lead_before [measured_lead $copy_pins $insertion] $register_lead $line_text \
    [expr {[llength $line_nets] ? [join $line_nets ", "] : "none"}]]
}
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end > $build_dir/reports/$to.ends.txt
if {$corner eq "slow"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$to.slew.txt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
