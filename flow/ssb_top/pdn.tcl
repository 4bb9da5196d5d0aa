# Top power grid: rails and M5/M6 straps in the strip, M7 straps over the row onto the copies'
# M6 pins, and M8/M9 under the bumps on their 50 um grid
source flow/ssb_top/setup.tcl

read_db $build_dir/2_1_floorplan.odb
read_sdc $sdc_file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 have 0.4 ohm a square at sign-off, and the deck allows M8 and M9 no wider than 2 um
# and M7 no wider than 0.64 um. So the bumps' current spreads over M8 and M9 straps at the widest
# width and a 6 um pitch (two thirds of each layer), and M7 takes a strap pair every 5.4 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants wider via spacing than pdngen's arrays between M6 and M7, and M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The copies' supply pins are M6 straps; M7 joins them
define_pdn_grid -name copies -voltage_domains CORE -macro -cells ssb_part \
  -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid copies -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $build_dir 2_2_pdn
