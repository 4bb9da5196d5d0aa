# Partition ECO on the routed layout: the router's last markers, then timing on extracted parasitics
set corners {slow SS fast FF}
source flow/ssb_part/setup.tcl

load_stage $build_dir 5_3_fill $sdc_file $platform_dir 1

# Slew on extracted wires, fillers out and back in
# Every mode holds scan_en by case analysis, which gives its tree no slew at all, while sign-off
# judges that slew. The case is lifted for this repair and put back after it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_1_slew.spef
}
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_1_slew.drc.rpt
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect

# Markers
drt::check_drc -output_file $build_dir/reports/6_final.before.drc.rpt
puts "eco: [marker_count $build_dir/reports/6_final.before.drc.rpt] markers before"

# Nets in markers are routed anew: their wires go, and the incremental global route gives
# them fresh guides before the detailed router takes them up again
set nets [marker_nets $build_dir/reports/6_final.before.drc.rpt]
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/6_final.reroute.drc.rpt
  puts "eco: routed anew [join [lmap net $nets { $net getName }] { }]"
}

drt::check_drc -output_file $build_dir/reports/6_final.drc.rpt
puts "eco: [marker_count $build_dir/reports/6_final.drc.rpt] markers after"
global_connect
check_placement -verbose
save_stage $build_dir 6_final

# Timing on extracted parasitics, after the save, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage $build_dir 6_final
foreach corner {slow fast} {
  puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay min -group_path_count 3 -format end -corner fast > $build_dir/reports/6_final.hold.txt

# Slew at SS with scan_en free, so that its tree is judged as sign-off judges it
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -corner slow > $build_dir/reports/6_final.slew.txt
report_check_types -max_slew -violators -corner slow >> $build_dir/reports/6_final.slew.txt
set_case_analysis 0 [get_ports scan_en]
