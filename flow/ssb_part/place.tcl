# Partition placement: scan swap, global placement, chain stitching, legal placement
source flow/ssb_part/setup.tcl

load_stage $build_dir 2_2_pdn $sdc_file $platform_dir

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and Vt. Only QN exists on both, so the
# chains invert at each flop; the test program accounts for that.
swap_scan_flops $scan_cells $scan_exclude scan_en
global_connect
save_stage $build_dir 3_1_scan

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage $build_dir 3_2_global

# Chains by location, one column of the core each, ring_clk flops ahead of clk flops
# The chain count follows the netlist's scan_in bus, which the package sizes
set scan_chains [scan_chain_count]
stitch_scan_chains $scan_chains {ring_clk clk} $lockup_cell $scan_out_buffer $scan_no_end

# Scan ports below the chains' ends
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_ports_below $scan_ports M5 0.048 0.012
global_connect
save_stage $build_dir 3_3_stitched

# Spare cells beside the units' flops, off the chains
add_spare_cells [spare_places $spare_units $spare_flops_per_cluster $spare_merge_distance] \
  $spare_mix $spare_tie_cell $spare_tie_fanout $macro_halo
global_connect

# Legal placement with buffered high-fanout nets (scan_en among them)
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $build_dir 3_place
save_stage $build_dir 3_place
