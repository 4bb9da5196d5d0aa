# Top clock trees: a trunk to the copies' clock pins, balanced against the copies' own trees, and
# the top's registers; then setup repair at the slow corner and hold repair at the fast one
set corners {slow SS fast FF}
source flow/ssb_top/setup.tcl

load_stage $build_dir 3_place $sdc_file $platform_dir

# Trees
# The copies' views carry their insertion delay (clock tree paths), which the tree builder
# balances against, so the top's registers are clocked about as late as the copies' own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Constraints again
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
