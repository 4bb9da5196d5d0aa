# Synthesis of one level at the SS corner:
# gatesyn tools/synth.tcl TOP OUT_DIR SDC [-block LIB | -blackbox MODULE | -only CELL]... FILE...

set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set block_libs {}
set black_boxes {}
set only_cells {}
set sources {}
set words [lrange $argv 3 end]
while {[llength $words]} {
  set words [lassign $words word]
  switch -- $word {
    -block { set words [lassign $words lib]; lappend block_libs $lib }
    -blackbox { set words [lassign $words module]; lappend black_boxes $module }
    -only { set words [lassign $words cell]; lappend only_cells $cell }
    default { lappend sources $word }
  }
}
file mkdir $out_dir

# Libraries: RVT first for the time unit and the locked cell names, then LVT and SLVT, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$sram.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef $lef_dir/$sram.lef
}
# A block's LEF lies beside its timing views, named without the corner
foreach lib $block_libs {
  regsub {_(slow|typical|fast)$} [file rootname $lib] {} stem
  set lef $stem.lef
  if {[file exists $lef]} { read_lef $lef }
}

# Cells kept out of the netlist
# The flops must all have a scan twin with the same polarity (SDFH), so DFFHQx4 and the
# falling-edge and latch cells are barred. Scan flops, clock gates, the asynchronous flop and the
# lockup latch only come from the RTL or from the scan insertion after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*}
# A metal-only ECO maps its cones onto the spare cells' kinds alone
if {[llength $only_cells]} {
  set_dont_use [get_lib_cells *]
  unset_dont_use $only_cells
}

set_thread_count 6
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A hardened block stays an instance through its Liberty view, or as a black box before it has one
set options {}
foreach module $black_boxes { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Delay limits from ports without a clock (resets, part_id) are left to layout. gatesyn starts
# them at an odd edge, takes the clock for out of reach (FLOW-042) and then builds slow logic.
foreach port [all_inputs] {
  unset_path_exceptions -from $port
}

# Hardened blocks: the top's registers will be clocked as late as the blocks' own trees, so each
# clock that reaches a block gets its insertion delay and the block's pin none
source flow/lib/clock.tcl
foreach lib $block_libs {
  regsub {_(slow|typical|fast)$} [file tail [file rootname $lib]] {} cell
  foreach {pin delay} [block_insertion $lib] {
    set clock [get_clocks -quiet $pin]
    if {![llength $clock]} continue
    set_clock_latency $delay $clock
    set_clock_latency 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cell"] -filter "name == $pin"]
    puts "synth: $pin at $cell pins, [format %.1f $delay] ps ahead of the registers"
  }
}

# Clock gates stay as instantiated, also those that are always enabled
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The IDCODE version's tie cells stay as instantiated, the unconnected one of each pair too
set ties [get_cells -hierarchical -quiet {*u_tie_high *u_tie_low}]
if {[llength $ties]} {
  set_dont_touch $ties
}

synthesize -effort high
report_results
write_netlist $out_dir/$top.v

set report [open $out_dir/cells.txt w]
puts $report [report_cell_usage]
close $report
