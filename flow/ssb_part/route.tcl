# Partition routing: global route, detailed route, antennas, fill, timing on extracted parasitics
set corners {slow SS fast FF}
source flow/ssb_part/setup.tcl

load_stage $build_dir 4_cts $sdc_file $platform_dir 1

# Setup slack at SS and hold slack at FF, worst and total, for the run record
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

proc buffer_bare_inputs {buffer} {
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer -net_name port_net
      lappend buffered [$bterm getName]
    }
  }
  return $buffered
}

# Global route
# Signals stay on M2 to M6, below the M6 supply pins that the top reaches; clock trunks start at M4.
# A quarter of each layer is held back for the detailed router, as on the stock platform.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $build_dir 5_1_grt_before_repair

# Repair on the global routes
global_route -start_incremental

# scan_en is freed from its case analysis here, so that its tree is repaired too
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Port buffers
# Inputs under case analysis (bist_en) or timed by a bound alone (part_id) got no buffer at
# their pin before, and setup repair can take one away, so every input that reaches logic
# other than buffers gets one here.
foreach port [buffer_bare_inputs BUFx2_ASAP7_75t_R] {
  puts "port buffer on $port"
}
repair_timing -hold -hold_margin $hold_margin

# bist_en is a clk input only in shift and capture; the other modes hold it by case analysis, so
# the repair above never sees the hold of its pin register. It is freed and timed here with the
# test modes' budget, 40 ps early, because sign-off counts from another register at the clk tree's
# mean, which stood 22 ps earlier than the flow's in part_signoff_1.
unset_case_analysis [get_ports bist_en]
set_input_delay {*}$::clk_outside -max 400 [get_ports bist_en]
set_input_delay {*}$::clk_outside -min -40 [get_ports bist_en]
repair_timing -hold -hold_margin $hold_margin
report_checks -path_delay min -from [get_ports bist_en] -format end > $build_dir/reports/5_1_grt.bist_en.txt
set_case_analysis 0 [get_ports bist_en]
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage $build_dir 5_1_grt
report_corners $build_dir 5_1_grt
save_stage $build_dir 5_1_grt

# Detailed routing is started only on timing that is nearly met, here within 2 % of the period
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

# Antennas
# The technology LEF of ASAP7 gives no antenna rules, so this check counts nothing; it is kept
# so that a later LEF with rules is checked.
set antenna_violations [check_antennas -report_file $build_dir/reports/5_2_route.antenna.txt]
puts "antenna violations $antenna_violations"

# Fill
# Plain fillers only, of each Vt so that every implant edge is matched: decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/5_3_fill.drc.rpt
save_stage $build_dir 5_3_fill

# Timing on extracted parasitics
# The database and DEF are saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_fill.spef
}
report_stage $build_dir 5_3_fill
report_corners $build_dir 5_3_fill
report_checks -path_delay min -group_path_count 3 -format end -corner fast > $build_dir/reports/5_3_fill.hold.txt
