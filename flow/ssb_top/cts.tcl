# Top clock trees: an H-tree to the copies' clock pins, the registers' tree behind a delay line
# that meets the copies' registers, then setup repair at the slow corner and hold repair at the fast one
set corners {slow SS fast FF}
source flow/ssb_top/setup.tcl

load_stage $build_dir 3_place $sdc_file $platform_dir

# Trunk
# The copies come off the port before the tree is built and get an H-tree of their own, so that
# they see the edge early. The registers' tree then balances the top's registers alone, and the
# delay line below brings them to the copies' registers (pin plus insertion).
set block [ord::get_db_block]
set copies [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ssb_part" ? [$inst getName] : [continue]}
}]]
set copy_loads [detach_copy_clocks clk $copies [scan_chain_count ssb_part]]

# Trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
build_copy_trunk clk $copy_loads $trunk_buffer $trunk_step $trunk_y
split_register_branch clk $clock_root_buffer
detailed_placement
global_connect

# Delay line
# Sized at the slow corner so that the top's registers meet the copies' (pin plus insertion),
# less register_lead: the paths from the copies into the top's registers have less hold slack
# than those the other way. The first try takes an estimate of a buffer's delay, the second
# the measured one, and the count is rounded to the nearest (rounded down, it left the registers
# 40 ps before the copies' at this stage and 28 ps in flat timing, runs/top_signoff_2.rst).
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [dict get [block_insertion $part_dir/abstract/ssb_part_slow.lib] clk]
set copy_pins [get_pins [lmap name $copies { string cat $name /clk }]]
set copies_at [expr {[mean_pin_arrival $copy_pins clk slow] + $insertion}]
set registers_at [mean_clock_arrival clk slow]
set needed [expr {$copies_at - $register_lead - $registers_at}]
set count [expr {max(0, round($needed / $delay_estimate))}]
foreach try {1 2} {
  set_delay_line clk $count $delay_buffer
  detailed_placement
  global_connect
  estimate_parasitics -placement
  set delayed_at [mean_clock_arrival clk slow]
  puts [format "clock: delay line of %d, registers at %.1f ps, copies' registers at %.1f ps" $count $delayed_at $copies_at]
  if {$count == 0 || $try == 2} break
  set step [expr {($delayed_at - $registers_at) / $count}]
  set count [expr {max(0, round($needed / $step))}]
}

# Exit latches
# The latch at the head of an exit segment opens on the falling edge and passes the copy's last
# bit to a top flop at the next rising edge. On the copy's tap it would open some 330 ps before
# the top's registers see the rising edge, so each copy's exit latches hang on a line of buffers
# off its tap, sized at the slow corner so that their falling edge meets the mean rising arrival
# of the top's registers (the 50 ps is the offset of the falling edge behind the rising one at a
# latch's pin). As for the delay line, the first try takes an estimate of a buffer's delay and
# the second the measured one.
proc exit_fall_latency {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_lockup_out_[0-9]+$} [$inst getName]]} {
      lappend times [edge_latency [get_pins [$inst getName]/CLK] clk fall]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set mean [mean_clock_arrival clk slow]
set tap_at [mean_pin_arrival $copy_pins clk slow]
set count [expr {max(0, round(($mean - 50.0 - $tap_at) / $delay_estimate))}]
foreach try {1 2} {
  set_exit_lines $copies [scan_chain_count ssb_part] $count $delay_buffer
  detailed_placement
  global_connect
  estimate_parasitics -placement
  set exit_at [exit_fall_latency]
  puts [format "clock: exit lines of %d, latches' falling edge at %.1f ps, registers' mean %.1f ps" $count $exit_at $mean]
  if {$count == 0 || $try == 2} break
  set step [expr {($exit_at - $tap_at - 50.0) / $count}]
  set count [expr {max(0, round(($mean - 50.0 - $tap_at) / $step))}]
}
detailed_placement
global_connect
keep_trunk

# Constraints again
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $build_dir 4_1_tree

# Repair
repair_timing -setup -setup_margin $setup_margin
# Hold repair may take the delay cells, which give more delay for their area than buffers. Ends
# are padded up to the margin and no further: a plain hold repair also pads
# ends that already meet it, some 400 buffers more here.
unset_dont_use [get_lib_cells $hold_cells]
layout_repair_hold_missed $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
set insertion [block_insertion $part_dir/abstract/ssb_part_slow.lib]
set file [open $build_dir/reports/4_cts.clock.txt w]
puts $file "clock     corner    pins     least     mean  largest   spread (ps, register clock pins)"
puts $file [join [clock_latency_table {clk ring_clk tck}] \n]
puts $file ""
puts $file "copy       clock      at pin    inside    total (ps, slow corner)"
foreach clock {clk ring_clk} {
  puts $file [join [block_balance_table $clock $clock [dict get $insertion $clock]] \n]
}
close $file
report_clock_skew > $build_dir/reports/4_cts.skew.txt
report_checks -path_delay min -group_path_count 3 -format end > $build_dir/reports/4_cts.hold.txt
report_stage $build_dir 4_cts
save_stage $build_dir 4_cts
