# Timing repair of the patched top, one mode a session (ECO_MODE, from stage ECO_FROM to ECO_TO):
# slew, setup and hold in func, hold alone in the test modes. Only ends that miss the margins
# are touched, so the signed-off paths keep their cells unless they miss.
set corners {slow SS fast FF}
source flow/ssb_top/setup.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
source $::env(ECO_TIMING)
source flow/ssb_top_eco1/fill.tcl
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode_sdc constraints/ssb_top_$mode.sdc

load_stage $build_dir $from $mode_sdc $platform_dir 1

proc corner_slacks {} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return [join $lines \n]
}

# Timing as sign-off reads it: each corner's own extraction and the SDC read on it
proc signoff_timing {stage} {
  global build_dir platform_dir mode_sdc
  eco_extract_corners $build_dir $stage $platform_dir
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  eco_signoff_settings
}

signoff_timing ${to}_before
puts "eco: $mode before\n[corner_slacks]"
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $build_dir/reports/${to}_before.hold.txt

# Repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before $inst [[$inst getMaster] getName] }
global_route -start_incremental
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5
}
unset_dont_use [get_lib_cells $hold_cells]
layout_repair_hold_missed $eco_hold_margin

# New and resized cells are legalized among the locked others
set added {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before $inst]} {
    lappend added $inst
    lappend changed $inst
  } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {[llength $changed]} {
  set aside [fill_step_aside [lmap inst $changed { $inst getLocation }]]
  legalize_only $changed
  fill_restore $aside $changed
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/$to.eco.drc.rpt
puts "eco: [llength $added] cells added and [expr {[llength $changed] - [llength $added]}] resized by repair"
global_connect

# Markers: each signal net in one is routed again on fresh guides
drt::check_drc -output_file $build_dir/reports/$to.before.drc.rpt
set file [open $build_dir/reports/$to.before.drc.rpt]
set text [read $file]
close $file
set nets {}
foreach name [lsort -unique [regexp -all -inline -line {net:[^ ]+} $text]] {
  set net [[ord::get_db_block] findNet [string range $name 4 end]]
  if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
}
puts "eco: [regexp -all -line {^violation type:} $text] markers before, [llength $nets] signal nets in them"
if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/$to.reroute.drc.rpt
}
drt::check_drc -output_file $build_dir/reports/$to.drc.rpt
set file [open $build_dir/reports/$to.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $markers markers after"
if {$markers} { error "eco: $markers markers are left in $to" }
check_placement -verbose
save_stage $build_dir $to

# Timing, the netlist and the SPEF of the stage
write_verilog $build_dir/$to.v
signoff_timing $to
file copy -force $build_dir/$to.slow.spef $build_dir/$to.spef
report_stage $build_dir $to
puts "eco: $mode after\n[corner_slacks]"
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $build_dir/reports/$to.hold.txt
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -violators -corner slow > $build_dir/reports/$to.slew.txt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
