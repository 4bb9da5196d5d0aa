# Netlist of a saved stage for the equivalence check, with and without the scan outputs.
# Needs BUILD_DIR, STAGE and OUT_DIR.

set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set design [$block getName]

# Cells without signal pins (taps) have no Liberty view, so they stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {![llength $signals] && ![$master isBlock]} { lappend physical [$master getName] }
}

write_verilog -remove_cells $physical $out_dir/$design.v

# Scan outputs off
# The RTL ties scan_out to zero and the stitched chains drive it, so the port is compared
# nowhere. The buffers that drove it stay behind with no load, which the check ignores.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  puts "Error: $design at $stage has no scan_out port"
  exit 1
}
write_verilog -remove_cells $physical $out_dir/${design}_noscan.v
puts "netlist $out_dir/$design.v, copy without $removed scan outputs"
