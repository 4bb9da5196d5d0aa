# Top ECO on the routed layout, one mode and corner a session as sign-off times them (ECO_MODE,
# ECO_CORNER, from stage ECO_FROM to ECO_TO): slew and setup in func at the slow corner, hold at
# the fast corner in every mode, then the router's markers
set corner $::env(ECO_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source flow/ssb_top/setup.tcl
source flow/ssb_top/eco_timing.tcl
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

# Extracted timing before any change, with sign-off's extraction and its order of reading
load_signoff_corners $build_dir ${to}_before $mode_sdc $platform_dir $part_dir
puts "eco: $mode before\n[slacks]"

# Repair
# scan_en and test_mode are held by case analysis in every mode, which leaves their trees without
# slew, so the case is lifted for the slew repair. Only ends that miss the margins are touched.
# The test modes time the resets as inputs and the scan ports at 10 ns, so their hold is
# repaired in sessions of their own.
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
  # The earlier stages padded hold on estimated wires, which put the clock's branches up to 35 ps
  # apart from where extraction puts them, and left paths such as copy 7 into the east LLR stage
  # 70 ps over the margin at FF. Their hold buffers go, and the fast sessions pad again.
  set hold_names [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]
  if {[llength $hold_names]} {
    remove_buffers {*}[get_cells $hold_names]
    puts "eco: [llength $hold_names] hold buffers of the earlier stages taken out"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5
} else {
  # The copies' scan_in pins are ordinary hold ends here. Timed as sign-off times them, only
  # those under the margin get hold cells (38 of 144 on release 1.1's layout); the others keep
  # their plain port buffers.
  unset_dont_use [get_lib_cells $hold_cells]
  layout_repair_hold_missed $eco_hold_margin
}
set padded [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? 1 : [continue]} }]]
puts "eco: $padded hold buffers in the layout after this session"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/$to.eco.drc.rpt
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect

# Markers
# Each net named in a marker loses its wires and is routed again on fresh guides; supply nets
# belong to the grid and are left to it.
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
puts "eco: [regexp -all -line {^violation type:} [read $file]] markers after"
close $file
global_connect
check_placement -verbose
save_stage $build_dir $to

# Timing, the netlist and the SPEF of the stage, from sign-off's extraction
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
