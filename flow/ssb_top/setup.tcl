# Top settings, read first by every stage

set design ssb_top
set build_dir $::env(BUILD_DIR)
set part_dir $::env(PART_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/ssb_top_func.sdc
source flow/lib/common.tcl
source flow/lib/scan.tcl
set_thread_count 8

# Floorplan
set core_margin 0.54
set channel 10.8
set south_strip 30.0
set row_ends 20.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set block_halo 1.08

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set chains_per_copy 16
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_tap.*}
set lockup_cell DLLx1_ASAP7_75t_R

# Placement
set place_density 0.70

read_libraries $platform_dir $part_dir/abstract/ssb_part.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* DFFASRHQN*}
