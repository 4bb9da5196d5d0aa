# Hand-off views of a level's final layout, one session a corner (CORNER) or a mode (MODE): Liberty
# at each corner, with the netlist and the LEF in the slow session, and the SDC of each mode as
# resolved on the final layout. Needs DESIGN, BUILD_DIR, OUT_DIR, and PART_DIR at the top.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/$::env(DESIGN)/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

if {[info exists ::env(MODE)]} {
  # A layout after an ECO with mode SDCs of its own (constraints/<its folder>_<mode>.sdc) is written
  # with those
  set mode_sdc constraints/[file tail $build_dir]_$::env(MODE).sdc
  if {![file exists $mode_sdc]} { set mode_sdc constraints/${design}_$::env(MODE).sdc }
  load_stage $build_dir 6_final $mode_sdc $platform_dir 1
  write_sdc -no_timestamp $out_dir/${design}_$::env(MODE).sdc
  puts "views: $design $::env(MODE).sdc from $mode_sdc in $out_dir"
  exit
}

# The timing view counts no port driver, as for the partition's own abstract
set no_port_drivers 1
load_stage $build_dir 6_final $sdc_file $platform_dir 1
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_verilog $out_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "views: $design $corner in $out_dir"
