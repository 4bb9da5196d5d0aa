# Abstract of the placed partition for the top: LEF and SS timing view, one corner in this session.
# The SDC is read without its port drivers, which the view would otherwise count into every arc.
source flow/ssb_part/setup.tcl

read_db $build_dir/3_place.odb
set no_port_drivers 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ssb_part -cell_name ssb_part $build_dir/abstract/ssb_part.lib
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/ssb_part.lef
