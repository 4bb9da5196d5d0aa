# Top settings, read first by every stage

set design ssb_top
set build_dir $::env(BUILD_DIR)
set part_dir $::env(PART_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/ssb_top_func.sdc
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
source flow/ssb_top/segments.tcl
source flow/ssb_top/trunk.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count 6

# Floorplan
set core_margin 0.54
set channel 10.8
set south_strip 14.0
set row_ends 20.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set block_halo 1.08

# Routing
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Scan
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_tap.*}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_no_end {*stage1*}
# Every chain holds 405 to 413 flops: the copies' chains hold 405 or 406, and 413 is the most
# within 2 % of 405. An exit segment adds at most 413 - 406 flops to a copy's chain, and each
# one costs a latch, so the sharing counts 20 um for each.
set scan_longest 413
set scan_exit_longest 7
set scan_exit_cost 20.0

# Placement
set place_density 0.70

# Spare cells: a cluster for every 200 flops of a unit, at the centre of its flops; the IQ
# fan-out's flops spread along the strip, so they form one unit that the others absorb. Places
# within 30 um join, which keeps the top's spares under 2 % of its cells.
set spare_units {
  {u_llr_west.*} {u_llr_east.*} {iq_*_pin*} {iq_*_half* seq_*_half* bist_*_half* part_rst_*}
  {u_sequencer.*} {u_ring_node.*} {u_regs.*} {u_merge_0.*} {u_merge_1.*} {u_merge_2.*} {u_merge_3.*}
  {u_merge_4.*} {u_merge_5.*} {u_merge_6.*} {u_tap.* u_bist_ctrl.*}
}
set spare_flops_per_cluster 200
set spare_merge_distance 30.0
# Within the plan's reach of 80 um, less a few um for legalization
set spare_cover 75.0

# Clock tree and repair (ps)
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 30
set trunk_buffer BUFx12_ASAP7_75t_R
set trunk_step 170.0
set trunk_y [expr {$south_strip - 4.0}]
set delay_buffer BUFx4_ASAP7_75t_R
set delay_estimate 25.0
set register_lead 10.0
set setup_margin 10
set hold_margin 10
set route_hold_margin 10
set eco_hold_margin 12
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Corners: the slow one alone, unless the stage sets others before this file
if {![info exists corners]} { set corners {slow SS} }
read_libraries $platform_dir [list $part_dir/abstract/ssb_part_{corner}.lib] $corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN*}
