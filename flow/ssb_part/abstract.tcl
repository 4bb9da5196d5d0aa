# Abstract of the routed partition: LEF, and the timing view of one corner (CORNER) in a session of
# its own, since with several corners loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/ssb_part/setup.tcl

# The port drivers stay out, or the view counts the driving cell into every arc
set no_port_drivers 1
load_stage $build_dir 6_final $sdc_file $platform_dir 1
read_spef $build_dir/6_final.spef

file mkdir $build_dir/abstract
write_timing_model -library_name ssb_part_$corner -cell_name ssb_part $build_dir/abstract/ssb_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/ssb_part.lef
}
