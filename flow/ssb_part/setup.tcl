# Partition settings, read first by every stage

set design ssb_part
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/ssb_part_func.sdc
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/lib/spares.tcl
set_thread_count 6

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.3
set core_margin 0.54
# Core at RTL freeze, which the partition's outline goal and the top's floorplan rest on
set frozen_core {106.920 138.780}
set north_band 30.0
set south_band 20.0
set macro_halo 1.08
set pin_channel 5.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set llr_pin_pitch 0.096

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_no_end {*stage1*}

# Placement
set place_density 0.68

# Spare cells: a cluster for every 300 flops of a unit, at the centre of its flops
set spare_units {
  {u_front.*} {u_search.u_fft_engine.*} {u_search.u_ring_writer.*} {u_search.u_pss_peak.*} {u_search.*}
  {u_backend.u_sss.*} {u_backend.u_dmrs.*} {u_backend.*} {u_results.*} {u_peak_list.*} {u_ring_node.*}
  {u_regs.*} {u_ctrl.*} {u_bist.*} {u_llr.*} {*}
}
set spare_flops_per_cluster 300
set spare_merge_distance 10.0

# Clock tree and repair (ps)
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 30
set setup_margin 10
# Flat timing at the top reads hold inside a copy 4 to 6 ps worse than the copy alone
set hold_margin 10

# Corners: the slow one alone, unless the stage sets others before this file
if {![info exists corners]} { set corners {slow SS} }
read_libraries $platform_dir {} $corners
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN*}
