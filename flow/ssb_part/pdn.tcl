# Partition power grid: M1 and M2 rails, M5 and M6 straps over logic and macros, supply pins on M6
source flow/ssb_part/setup.tcl

read_db $build_dir/2_1_floorplan.odb
read_sdc $sdc_file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars along their width; the M5 straps above reach them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

# The peak list is 6 um high, so only one pair of M6 straps crosses it, and the core's M5 straps
# gave its bars three vias each. It dropped 1.4 %, against 0.3 % elsewhere. Its own M5 straps at a
# tenth of the core pitch carry it to the M6 straps.
# The straps keep the core's 0.12 um width: on a wider strap the M4 part of the via fills the
# whole 96 nm bar, an even multiple of M4's width, which the rule deck forbids (M4.W.3).
define_pdn_grid -name peaks -voltage_domains CORE -macro -cells {fakeram7_64x28} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid peaks -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid peaks -layers {M4 M5}
add_pdn_connect -grid peaks -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $build_dir 2_2_pdn
