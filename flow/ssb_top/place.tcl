# Top placement: scan swap, global placement, chains stitched, legal placement
source flow/ssb_top/setup.tcl

load_stage $build_dir 2_2_pdn $sdc_file $platform_dir

# Repair buffers nets only for the limits that sign-off checks. Without this it also buffers
# nets into and between the copies against crosstalk (some 3,000 at global route), which no
# limit asks for. The setting is kept in the database for the later stages.
layout_repair_for_signoff_limits_only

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
# clk flops begin and end each top chain, since the scan ports are timed on clk
set side_ports [stitch_top_chains [lsort -dictionary $copies] $chains_per_copy $scan_longest $scan_exit_longest \
  $scan_exit_cost {clk ring_clk} $scan_no_end]

# Scan ports: the LLR chains' inputs beside their first flops on the west and east edges, the
# others on the south edge below the copies' pins or the top chains' first and last flops
set south_ports {}
for {set chain 0} {$chain < [scan_chain_count]} {incr chain} {
  if {"scan_in\[$chain\]" ni $side_ports} { lappend south_ports "scan_in\[$chain\]" }
  lappend south_ports "scan_out\[$chain\]"
}
place_ports_beside $side_ports M6 0.064 0.016
place_ports_below $south_ports M5 0.048 0.012
global_connect
save_stage $build_dir 3_3_stitched

# Spare cells beside the units' flops, off the chains, and the IDCODE version ties in pairs.
# Where a flop lies farther than the cover distance from every place (the strip's stretches
# between units), one more cluster goes beside the farthest such flop.
set places [spare_places $spare_units $spare_flops_per_cluster $spare_merge_distance]
set flop_points {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flop_points [list [um $x] [um $y]]
}
while {1} {
  set farthest {}
  set farthest_gap 0.0
  foreach point $flop_points {
    set gap Inf
    foreach place $places {
      set gap [expr {min($gap, abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1]))}]
    }
    if {$gap > $farthest_gap} { set farthest $point; set farthest_gap $gap }
  }
  if {$farthest_gap <= $spare_cover} break
  lappend places $farthest
  puts [format "spares: a cluster more at %.1f %.1f um, %.1f um from every other place" {*}$farthest $farthest_gap]
}
add_spare_cells $places $spare_mix $spare_tie_cell $spare_tie_fanout $block_halo
place_version_ties u_tap.u_version_*
global_connect

# Port buffers
# buffer_ports leaves out the clocks and the inputs under case analysis (test_mode, scan_en), so
# any port whose net still meets a cell other than a buffer gets one by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set clock_ports {clk ring_clk tck}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    puts "port buffer on [$bterm getName]"
  }
}

# The later repairs may not move loads onto a port's net: the tree stage's repair once hung
# three of the TAP's flops straight on trst_n, which left the port without a buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 1
}

estimate_parasitics -placement
# test_mode is held by case analysis in every mode, and repair leaves such a net alone: off for
# the repair, so that its net (8 copies and the top's logic, 2 ns of edge unbuffered) gets a tree
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# The exit latches stay at the copies' pins: improve_placement would pull each one halfway to
# its segment, which puts the copy's wire on the latch's half-cycle side
set pinned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_lockup_out_[0-9]+$} [$inst getName]]} { lappend pinned $inst }
}
foreach inst $pinned { $inst setPlacementStatus LOCKED }
improve_placement
foreach inst $pinned { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $build_dir 3_place
save_stage $build_dir 3_place
