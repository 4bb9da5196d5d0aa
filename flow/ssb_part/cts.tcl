# Partition clock trees from the pins at the south edge, then the port budgets again against them
source flow/ssb_part/setup.tcl

load_stage $build_dir 3_place $sdc_file $platform_dir

# The clock wires go on M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Budgets count from the mean arrival at the registers once the tree is built
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage $build_dir 4_cts
save_stage $build_dir 4_cts
