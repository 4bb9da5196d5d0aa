# Timing of the routed top as sign-off's timer sets it up, for an ECO stage after read_db

source tools/extraction_hooks.tcl

# The layout tool's own extraction splits each long wire into pieces of 50 ohm and spreads the
# coupling along them. Sign-off's extractor keeps a straight run as one resistor and hangs all its
# coupling on the far node, which put copy 2's trunk tap 28 ps later at FF. So the ECO's wires are
# extracted by that extractor, from a DEF of the session's layout.
proc extract_like_signoff {build_dir name platform_dir part_dir} {
  set lef_dir $platform_dir/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    lappend lefs $lef_dir/$sram.lef
  }
  lappend lefs $part_dir/abstract/ssb_part.lef
  foreach lef $lefs {
    if {![file readable $lef]} { error "eco_timing: cannot read $lef" }
  }
  set def $build_dir/${name}_extract.def
  write_def $def
  layout_extract_like_signoff $def $lefs $platform_dir $build_dir/$name.spef
  file delete $def
  return $build_dir/$name.spef
}

# Sign-off times each mode and corner in a session of its own, with the kit's libraries of that
# corner and the copy's view of the same corner read plainly. With two corners in one session the
# SDC's port budgets count from another register than sign-off's, which moved the copies'
# scan_in hold by 1.7 ps at FF.
proc signoff_corner {} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    error "eco_timing: [llength $scenes] corners are loaded, and sign-off times one a session (set corners before setup.tcl)"
  }
  set views [lsort -unique [lmap lib [get_libs ssb_part_*] { get_name $lib }]]
  if {[llength $views] != 1} { error "eco_timing: the session holds the copy's views {$views}, and needs exactly one" }
  set corner [string range [lindex $views 0] [string length ssb_part_] end]
  set flavour [dict get {slow SS typical TT fast FF} $corner]
  foreach lib [get_libs asap7sc7p5t_*] {
    if {![string match *_${flavour}_* [get_name $lib]]} {
      error "eco_timing: [get_name $lib] is loaded beside the copy's $corner view"
    }
  }
  return $corner
}

proc load_signoff_corners {build_dir name sdc_file platform_dir part_dir} {
  set corner [signoff_corner]
  set ::clock_tree_built 1
  set ::no_port_drivers 0
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set spef [extract_like_signoff $build_dir $name $platform_dir $part_dir]

  # Parasitics, constraints, parasitics again
  # The SDC's port budgets ask for clock arrivals, so the wires must be in before it is read.
  # The timer then keeps the reduced nets of that first reading, which the SDC's loads don't
  # reach, so the SPEF is read once more, as sign-off does.
  read_spef $spef
  read_sdc $sdc_file
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
  puts "eco_timing: $corner corner, [file tail $sdc_file], parasitics $spef"
  return $corner
}
