# Partition clock trees, then setup repair at the slow corner and hold repair at the fast one
set corners {slow SS fast FF}
source flow/ssb_part/setup.tcl

load_stage $build_dir 3_place $sdc_file $platform_dir

# SRAM clock pins
# Each SRAM is clocked through its own clock gate, which the tree builder takes as a register
# sink, so the list below is empty. A macro pin on the clk net itself would get a macro tree of
# its own, clocked well ahead of the registers that read it: such a pin leaves the net for the
# build and goes onto the nearest register leaf after it.
set sram_clock_pins [macro_clock_pins]
detach_pins $sram_clock_pins

# Trees
# clk enters at the middle of the south edge and ring_clk gets its own small tree. The clock
# wires go on M5, at 19 ohm/um against the platform's estimate of 51.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

attach_to_leaves $sram_clock_pins

# Each SRAM's clock pin lies 12 to 32 um from the leaf buffer it joins, which left that leaf
# (a BUFx8) at 60.2 ps of slew at TT against the 60 allowed. Those leaves get the largest buffer.
set block [ord::get_db_block]
foreach item $sram_clock_pins {
  lassign $item name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne $clock_root_buffer} {
      puts "clock: [$driver getName] [[$driver getMaster] getName] to $clock_root_buffer for $name/$pin"
      replace_cell [$driver getName] $clock_root_buffer
    }
  }
}

# Constraints again
# The port budgets count from the registers' mean clock arrival once the tree is built
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage $build_dir 4_1_tree

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
set file [open $build_dir/reports/4_cts.clock.txt w]
puts $file "clock     corner    pins     least     mean  largest   spread (ps, register clock pins)"
puts $file [join [clock_latency_table {clk ring_clk}] \n]
close $file
report_clock_skew > $build_dir/reports/4_cts.skew.txt
report_checks -path_delay min -group_path_count 3 -format end > $build_dir/reports/4_cts.hold.txt
report_stage $build_dir 4_cts
save_stage $build_dir 4_cts
