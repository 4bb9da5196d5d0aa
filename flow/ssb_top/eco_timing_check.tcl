# Clock taps and scan_in hold of the routed top, one mode and corner a session

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set timing_setup [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "signoff"}]
if {$timing_setup eq "eco"} {
  set corners {slow SS fast FF}
} else {
  set corners [dict get {slow {slow SS} fast {fast FF}} $corner]
}
source flow/ssb_top/setup.tcl
set_thread_count 4
source flow/ssb_top/eco_timing.tcl

set odb $build_dir/$stage.odb
set sdc constraints/ssb_top_$mode.sdc
foreach file [list $odb $sdc $part_dir/abstract/ssb_part_$corner.lib] {
  if {![file readable $file]} { error "check: cannot read $file" }
}

# Timing setup: sign-off's, or the ECO stage's with both corners and the layout tool's extraction
switch $timing_setup {
  signoff {
    read_db $odb
    set loaded [load_signoff_corners $build_dir ${stage}_check_$corner $sdc $platform_dir $part_dir]
    if {$loaded ne $corner} { error "check: the session holds the $loaded corner, not $corner" }
    set scene {}
  }
  eco {
    load_stage $build_dir $stage $sdc $platform_dir 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/${stage}_check_eco.spef
    foreach one {slow fast} {
      read_spef -corner $one $build_dir/${stage}_check_eco.spef
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set scene [list -corner $corner]
  }
  default { error "check: CHECK_SETUP is signoff or eco, not $timing_setup" }
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} { error "check: no $what ($value)" }
  return $value
}

# Early and late clock arrival at a pin, from the timer's arrival report
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival {*}[string map {-corner -scene} $::scene] -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "check: no rising $clock arrival in the report for $pin:\n$text"
  }
  list [number $early "early arrival at $pin"] [number $late "late arrival at $pin"]
}

# Copies' clock taps
foreach index {0 1 2 3 4 5 6 7} {
  lassign [clock_arrival u_part_$index/clk clk] early late
  puts [format "check: %s %s %s u_part_%d/clk early %.1f late %.1f ps" $timing_setup $corner $mode $index $early $late]
}

# Hold into copy 2's scan_in pins, worst first
set rows {}
foreach pin [get_pins {u_part_2/scan_in[*]}] {
  set path [find_timing_paths {*}$scene -path_delay min -to $pin]
  if {[llength $path] != 1} { error "check: no hold path to [get_full_name $pin]" }
  set start [get_full_name [get_property $path startpoint]]
  lappend rows [list [number [get_property $path slack] "hold slack at [get_full_name $pin]"] $start [get_full_name $pin]]
}
if {[llength $rows] != 18} { error "check: [llength $rows] scan_in pins on u_part_2, 18 expected" }
foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
  lassign $row slack start end
  puts [format "check: %s %s %s hold %s -> %s %.1f ps" $timing_setup $corner $mode $start $end $slack]
}

# Hold into every copy's scan_in pins
set slacks {}
foreach pin [get_pins {u_part_*/scan_in[*]}] {
  set path [find_timing_paths {*}$scene -path_delay min -to $pin]
  if {[llength $path] != 1} { error "check: no hold path to [get_full_name $pin]" }
  set slack [number [get_property $path slack] "hold slack at [get_full_name $pin]"]
  dict lappend slacks [lindex [split [get_full_name $pin] /] 0] $slack
}
if {[dict size $slacks] != 8} { error "check: scan_in pins on [dict size $slacks] copies, 8 expected" }
set all [concat {*}[dict values $slacks]]
set words {}
dict for {copy values} $slacks {
  lappend words [format "%s %.1f" $copy [tcl::mathfunc::min {*}$values]]
}
puts [format "check: %s %s %s scan_in hold, worst by copy: %s" $timing_setup $corner $mode [join $words ", "]]
puts [format "check: %s %s %s scan_in hold, %d pins: %d under 0 ps, %d under %d ps, %d under %d ps" \
  $timing_setup $corner $mode [llength $all] [llength [lmap value $all { expr {$value < 0 ? 1 : [continue]} }]] \
  [llength [lmap value $all { expr {$value < $eco_hold_margin ? 1 : [continue]} }]] $eco_hold_margin \
  [llength [lmap value $all { expr {$value < $scan_in_hold_margin ? 1 : [continue]} }]] $scan_in_hold_margin]

# Worst of the mode
set setup [number [worst_slack {*}$scene -max] "worst setup slack"]
set hold [number [worst_slack {*}$scene -min] "worst hold slack"]
puts [format "check: %s %s %s worst setup %.1f ps, hold %.1f ps" $timing_setup $corner $mode $setup $hold]
