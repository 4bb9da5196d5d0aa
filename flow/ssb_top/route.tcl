# Top routing: global route, repair, detailed route, fill, extraction and the netlist for flat timing
set corners {slow SS fast FF}
source flow/ssb_top/setup.tcl

load_stage $build_dir 4_cts $sdc_file $platform_dir 1

proc report_corners {build_dir name} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set text [join $lines \n]
  puts $text
  set file [open $build_dir/reports/$name.corners.txt w]
  puts $file $text
  close $file
}

# Global route
# Signals on M2 to M7 and the clock from M4 up; M8 and M9 carry the supply alone. A fifth of each
# layer is left to the detailed router.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.2
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $build_dir 5_1_grt_before_repair

# Repair on the global routes
# The tree stage's hold buffers go first. They were sized on placement estimates, and this repair
# padded on top of them ends that they had covered already (2,266 buffers in all, against 1,536
# when this repair alone pads every end).
global_route -start_incremental
set hold_names [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $hold_names]} {
  remove_buffers {*}[get_cells $hold_names]
  puts "route: [llength $hold_names] hold buffers of the tree stage taken out"
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin
# Only ends that miss the margin are padded. A plain hold repair also pads ends
# that meet it, which took some 3,000 buffers here, on paths with 100 ps of hold slack.
unset_dont_use [get_lib_cells $hold_cells]
layout_repair_hold_missed $route_hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage $build_dir 5_1_grt
report_corners $build_dir 5_1_grt
save_stage $build_dir 5_1_grt

# Detailed routing only on timing within 2 % of the period. global_route without
# -allow_congestion stops the stage where an edge is left short of tracks.
set route_floor -19.0
foreach {corner side} {slow max fast min} {
  if {[worst_slack -$side -corner $corner] < $route_floor} {
    error "route: $corner $side slack below $route_floor ps after global route, detailed routing not started"
  }
}
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "grt"} { exit }

# Detailed route
detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt
save_stage $build_dir 5_2_route

# Fill
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/5_3_fill.drc.rpt
save_stage $build_dir 5_3_fill

# Extraction, timing and the netlist
# The database is saved first, since extraction drops the router's patches. The copies are read
# by their abstracts here; flow/flat_timing.tcl times the levels together.
write_verilog $build_dir/5_3_fill.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
report_stage $build_dir 5_3_fill
report_corners $build_dir 5_3_fill
report_checks -path_delay min -group_path_count 3 -format end -corner fast > $build_dir/reports/5_3_fill.hold.txt
