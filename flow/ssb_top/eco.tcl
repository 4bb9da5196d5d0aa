# Top ECO on the routed layout, one mode a session (ECO_MODE, from stage ECO_FROM to ECO_TO): slew,
# setup and hold on extracted wires in func, hold alone in the test modes, then the router's markers
set corners {slow SS fast FF}
source flow/ssb_top/setup.tcl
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

proc read_extracted {build_dir name platform_dir} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Extracted timing before any change
# The port budgets count from a register that the SDC picks when it is read, so it is read again
# on the extracted wires, as sign-off reads it
read_extracted $build_dir ${to}_before $platform_dir
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
puts "eco: $mode before\n[corner_slacks]"

# Repair
# scan_en and test_mode are held by case analysis in every mode, which leaves their trees without
# slew, so the case is lifted for the slew repair. Only ends that miss the margins are touched.
# The test modes time the resets as inputs and the scan ports at 10 ns, so their hold is
# repaired in sessions of their own.
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  # The earlier stages padded hold on estimated wires, which put the clock's branches up to 35 ps
  # apart from where extraction puts them, and left paths such as copy 7 into the east LLR stage
  # 70 ps over the margin at FF. Their hold buffers go, and every mode pads again from here.
  set hold_names [lmap inst [[ord::get_db_block] getInsts] { expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]} }]
  if {[llength $hold_names]} {
    remove_buffers {*}[get_cells $hold_names]
    puts "eco: [llength $hold_names] hold buffers of the earlier stages taken out"
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 5
}

unset_dont_use [get_lib_cells $hold_cells]
layout_repair_hold_missed $eco_hold_margin

# Hold into the copies' scan_in pins. A port buffer feeds each pin straight, and sign-off read
# these paths up to 18 ps shorter than the ECO reads them: copy 2's trunk tap came 28 ps later in
# sign-off's timing at FF, and scan_in[37] missed by 3.3 ps where the ECO read +14.3 ps. So the
# port buffer of every such pin under a margin that covers that gap becomes a delay cell.
if {$mode eq "func"} {
  set delay_master [[ord::get_db] findMaster $scan_in_delay_cell]
  set padded 0
  foreach pin [get_pins u_part_*/scan_in*] {
    if {[get_property $pin slack_min] >= $scan_in_hold_margin} continue
    # Back through the hold repair's buffers to the port buffer, which the port itself drives
    set net [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin name]]
    set net [$net getNet]
    set inst NULL
    for {set step 0} {$step < 8 && $inst eq "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      set input [[$driver findITerm A] getNet]
      if {[llength [$input getBTerms]] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set inst $driver
      }
      set net $input
    }
    if {$inst eq "NULL"} { error "eco: [get_full_name $pin] has no port buffer to slow" }
    $inst swapMaster $delay_master
    $inst rename hold_port_[incr padded]
  }
  puts "eco: $padded copy scan_in paths slowed by a delay cell in place of the port buffer"
}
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

# Timing, the netlist and the SPEF of the stage
write_verilog $build_dir/$to.v
read_extracted $build_dir $to $platform_dir
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
report_stage $build_dir $to
puts "eco: $mode after\n[corner_slacks]"
report_checks -path_delay min -group_path_count 3 -format end -corner fast > $build_dir/reports/$to.hold.txt
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -violators -corner slow > $build_dir/reports/$to.slew.txt
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
