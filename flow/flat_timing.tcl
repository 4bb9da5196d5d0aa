# Flat timing of the chip: the top's routed netlist linked with each copy's, every level with its
# own SPEF from sign-off's extraction, in one mode at one corner a session
# Needs MODE, CORNER, TOP_NETLIST, TOP_DEF, TOP_SPEF, PART_NETLIST, PART_DEF, PART_SPEF and REPORT
source flow/lib/common.tcl
set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set skew_limit 100.0

set results {}
proc check {ok text} {
  global results
  lappend results "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

foreach name {TOP_NETLIST TOP_DEF TOP_SPEF PART_NETLIST PART_DEF PART_SPEF} {
  if {![file readable $::env($name)]} { error "flat timing: $name $::env($name) is not readable" }
}

# The layout tool's own SPEF reads the long clock wires 28 to 32 ps early, so each SPEF must come
# from sign-off's extraction of its level's DEF, which leaves its log beside the SPEF
foreach level {TOP PART} {
  set spef $::env(${level}_SPEF)
  set log [file rootname $spef].extract.log
  if {![file exists $log] || [file mtime $spef] < [file mtime $::env(${level}_DEF)]} {
    error "flat timing: $spef is not sign-off's extraction of $::env(${level}_DEF) (no $log, or older than the DEF)"
  }
}
set parasitics "parasitics by sign-off's extraction: top $::env(TOP_SPEF) from $::env(TOP_DEF), partition $::env(PART_SPEF) from $::env(PART_DEF)"
puts $parasitics

# Netlists
read_libraries $platform_dir {} [list $corner [dict get {slow SS typical TT fast FF} $corner]]
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ssb_top
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ssb_part"] { get_full_name $cell }]]
if {[llength $copies] != 8} { error "flat timing: expected eight copies of ssb_part, found [llength $copies]" }

# Parasitics
# A copy's SPEF names its nets from the partition's top, so each copy reads it under its path
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PART_SPEF)
}

# Constraints, with the clocks propagated through both levels. A top after an ECO with mode SDCs of
# its own (constraints/<its folder>_<mode>.sdc) is timed with those.
set mode_sdc constraints/$::env(JUDGED_NAME)_$mode.sdc
if {![file exists $mode_sdc]} { set mode_sdc constraints/ssb_top_$mode.sdc }
puts "flat timing: constraints $mode_sdc"
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Rising-edge arrival at a clock pin, midway between early and late, or "" if the clock does not reach it
proc rise_arrival {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# The top's port budgets count from the mean arrival at the top's own registers, as at the top's
# own run (doc/integration.rst); here the copies' registers would pull the mean to theirs. So the
# top's register nearest that mean is named for each clock and the constraints are read again.
foreach clock {clk ring_clk tck} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [string match u_part_*/* [get_full_name $pin]]} continue
    set time [rise_arrival $pin $clock]
    if {$time ne ""} { lappend times [list $time [get_full_name $pin]] }
  }
  if {![llength $times]} { error "flat timing: no top register on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap item $times { list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] }]] 0]
  set top_port_reference($clock) [lindex $nearest 1]
  puts [format "ports on %s count from %s, %.1f ps from the mean of %d top registers (%.1f ps)" \
    $clock [lindex $nearest 1] [lindex $nearest 0] [llength $times] $mean]
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Each copy's ring node takes the exceptions of the partition's own test modes
if {$mode in {shift capture}} {
  foreach copy $copies {
    ring_node_test_crossings "$copy/"
  }
}

# Annotation: every driver with a load must take its net from a SPEF. Outputs that drive
# nothing (an adder's unused carry) have no wire to annotate.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
  error "flat timing: no count of unannotated drivers in the annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} { lappend unannotated $name }
}
check [expr {[llength $unannotated] == 0}] "every loaded net annotated from a SPEF ([llength $unannotated] without, [lrange $unannotated 0 4]; $listed drivers listed in all)"

# Slack
# The top's ports are a group of their own, so that the report shows them apart; they are judged
# with every other path.
group_path -name top_ports -from [all_inputs]
group_path -name top_ports -to [all_outputs]
proc group_slacks {side} {
  sta::with_output_to_variable text [list report_checks -path_delay $side -format slack_only]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack]} { dict set slacks $group $slack }
  }
  if {![dict size $slacks]} { error "flat timing: no group slack in report_checks -format slack_only" }
  return $slacks
}

# Guard band: release 1.4's power recovery keeps 20 ps of setup at the slow corner (specification,
# Power). SETUP_BAND_PS sets another band, which shows the check failing.
set setup_band 0.0
if {$corner eq "slow"} {
  set setup_band [expr {[info exists ::env(SETUP_BAND_PS)] ? $::env(SETUP_BAND_PS) : 20.0}]
}
foreach side {max min} name {setup hold} floor [list $setup_band 0.0] {
  set slacks [group_slacks $side]
  if {![dict exists $slacks top_ports]} { error "flat timing: no $name path in the port group" }
  set inside {}
  dict for {group slack} $slacks {
    if {$group ne "top_ports"} { lappend inside $slack }
  }
  if {![llength $inside]} { error "flat timing: no $name path outside the port group" }
  set worst [tcl::mathfunc::min {*}$inside]
  set ports [dict get $slacks top_ports]
  check [expr {$worst >= $floor && $ports >= $floor}] [format "%s WNS %.1f ps inside and between the levels, %.1f ps at the top's ports, at least %.0f ps (all paths TNS %.1f ps)" \
    $name $worst $ports $floor [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Skew of clk over every register of both levels: the spread of the arrival of the rising edge
# at their clock pins, midway between early and late
set top_times {}
set copy_times {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set time [rise_arrival $pin clk]
  if {$time eq ""} continue
  if {[string match u_part_*/* [get_full_name $pin]]} {
    lappend copy_times $time
  } else {
    lappend top_times $time
  }
}
set all_times [concat $top_times $copy_times]
if {[llength $top_times] && [llength $copy_times]} {
  set low [tcl::mathfunc::min {*}$all_times]
  set high [tcl::mathfunc::max {*}$all_times]
  set skew [expr {$high - $low}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set copy_mean [expr {[tcl::mathop::+ {*}$copy_times] / [llength $copy_times]}]
  check [expr {$skew < $skew_limit}] [format "clk skew %.1f ps over %d registers (%.1f to %.1f ps; top mean %.1f ps over %d, copies' mean %.1f ps over %d, top %.1f ps ahead), under %.0f ps, %.1f ps of margin" \
    $skew [llength $all_times] $low $high $top_mean [llength $top_times] $copy_mean [llength $copy_times] [expr {$copy_mean - $top_mean}] $skew_limit [expr {$skew_limit - $skew}]]
} else {
  check 0 "clk skew: registers found at the top ([llength $top_times]) and in the copies ([llength $copy_times])"
}

set file [open $::env(REPORT) w]
puts $file "flat timing, mode $mode, corner $corner"
puts $file [join $results \n]
puts $file ""
puts $file $parasitics
puts $file ""
close $file
# The ten worst ends of each path group, setup then hold
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -digits 1 >> $::env(REPORT)
report_checks -path_delay min -digits 1 >> $::env(REPORT)

puts "flat timing $mode $corner"
puts [join $results \n]
set failures [llength [lsearch -all $results FAIL*]]
puts "flat timing $mode $corner: $failures failures"
exit [expr {$failures > 0}]
