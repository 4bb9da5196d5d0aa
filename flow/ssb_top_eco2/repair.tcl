# Timing repair of the patched top, one mode and corner a session as sign-off times them
# (ECO_MODE, ECO_CORNER, from stage ECO_FROM to ECO_TO): slew and setup in func at the slow
# corner, hold at the fast corner in every mode. Only ends that miss the margins are touched, so
# the signed-off paths keep their cells unless they miss.
set corner $::env(ECO_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/ssb_top/setup.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 6}]
source flow/ssb_top/eco_timing.tcl
source flow/ssb_top_eco1/fill.tcl
set mode $::env(ECO_MODE)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set mode_sdc constraints/ssb_top_$mode.sdc

read_db $build_dir/$from.odb

proc slacks {} {
  global corner
  format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]
}

load_signoff_corners $build_dir ${to}_before $mode_sdc $platform_dir $part_dir
puts "eco: $mode before\n[slacks]"
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end > $build_dir/reports/${to}_before.ends.txt

# Room for repair: the fillers step aside around each end that misses a margin, since hold
# repair puts a cell only into free sites
set points {}
set checks [expr {$corner eq "fast" ? [list min $eco_hold_margin] : [list max 5]}]
foreach {delay margin} $checks {
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path pin]]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL"} { lappend points [$inst getLocation] }
  }
}
set room [fill_step_aside $points 10.0 2.2]
puts "eco: [llength $points] ends under a margin, [llength $room] filler cells stepped aside for repair"

# Repair
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before $inst [[$inst getMaster] getName] }
global_route -start_incremental
if {$corner eq "slow"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5
} else {
  unset_dont_use [get_lib_cells $hold_cells]
  layout_repair_hold_missed $eco_hold_margin
}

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
set aside [concat [fill_step_aside [lmap inst $changed { $inst getLocation }]] $room]
if {[llength $changed]} { legalize_only $changed }
fill_restore $aside $changed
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

# Timing, the netlist and the SPEF of the stage, from sign-off's extractor
write_verilog $build_dir/$to.v
load_signoff_corners $build_dir $to $mode_sdc $platform_dir $part_dir
report_stage $build_dir $to
puts "eco: $mode after\n[slacks]"
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end > $build_dir/reports/$to.ends.txt
if {$corner eq "slow"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/$to.slew.txt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
