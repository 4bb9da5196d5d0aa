# Top placement: scan swap, global placement, segments stitched into the copies' chains, legal placement
source flow/ssb_top/setup.tcl

load_stage $build_dir 2_2_pdn $sdc_file $platform_dir

swap_scan_flops $scan_cells $scan_exclude scan_en
global_connect
save_stage $build_dir 3_1_scan

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage $build_dir 3_2_global

set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ssb_part"} { lappend copies [$inst getName] }
}
set chains_per_copy [scan_chain_count ssb_part]
if {[scan_chain_count] != [llength $copies] * $chains_per_copy} {
  error "scan: [scan_chain_count] top chains for [llength $copies] copies of $chains_per_copy"
}
# clk flops lead each segment, since scan_in is timed on clk and the bound into ring_clk
# registers does not take off the tree's latency that its input delay counts from
stitch_top_segments [lsort -dictionary $copies] $chains_per_copy {clk ring_clk} $lockup_cell
global_connect
save_stage $build_dir 3_3_stitched

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $build_dir 3_place
save_stage $build_dir 3_place
