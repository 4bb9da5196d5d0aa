# Constraint check of one mode on a netlist: the SDC names only what exists, leaves no endpoint
# unconstrained, and each bounded crossing covers paths. Needs NETLIST, DESIGN and MODE.
source flow/lib/common.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set mode $::env(MODE)
set sdc constraints/${design}_$mode.sdc
set extra_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Output of a command as text; an error in it counts as a failure
proc captured {command} {
  set ::captured_error ""
  sta::with_output_to_variable text "if {\[catch {$command} message\]} { set ::captured_error \$message }"
  if {$::captured_error ne ""} { fail "$command: $::captured_error" }
  return $text
}

read_libraries $platform_dir $extra_libs
read_verilog $::env(NETLIST)
link_design $design

puts "== $design $mode: $sdc"
set log [captured [list read_sdc $sdc]]
puts $log
foreach line [split $log \n] {
  if {[regexp -nocase {not found|matches nothing|no .* matched|ignored} $line]} { fail $line }
}

# A copy's chains that begin on its ring_clk flops have their scan_in ports timed on ring_clk. The
# SDC lists those ports (ring_scan_in), and the copy's timing view says which chains they are:
# their scan_in pins hold setup checks against ring_clk.
if {$design eq "ssb_top"} {
  set view_chains {}
  foreach cell [get_lib_cells -quiet */ssb_part] {
    foreach arc_set [$cell timing_arc_sets] {
      set pin [[$arc_set to] name]
      if {[$arc_set role] eq "setup" && [[$arc_set from] name] eq "ring_clk" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
        lappend view_chains $chain
      }
    }
  }
  set view_chains [lsort -unique -integer $view_chains]
  set copy_chains 0
  foreach pin [get_lib_pins -quiet */ssb_part/scan_in*] {
    if {[regexp {^scan_in\[[0-9]+\]$} [get_name $pin]]} { incr copy_chains }
  }
  if {$copy_chains == 0} {
    fail "no scan_in pin on the copy's view"
  } elseif {![info exists ::ring_scan_in]} {
    fail "the SDC sets no ring_scan_in list"
  } else {
    set expected {}
    foreach copy {0 1 2 3 4 5 6 7} {
      foreach chain $view_chains { lappend expected "scan_in\[[expr {$copy * $copy_chains + $chain}]\]" }
    }
    if {[lsort $expected] ne [lsort $::ring_scan_in]} {
      fail "the SDC times [llength $::ring_scan_in] scan_in ports on ring_clk, the copy's view wants chains $view_chains of each copy ([llength $expected] ports)"
    } else {
      puts "scan_in ports on ring_clk: chains $view_chains of each copy, as the copy's view has them"
    }
  }
}

# OpenSTA passes no clock edge through an ICG whose enable or test enable is held at 1, so the
# registers behind such a gate and what they drive count as untimed here; sign-off times them.
# In shift mode that is every gate, and in bist mode the BIST controller's, whose enable holds the
# BIST select.
set behind_gates {}
set held_gates 0
set gated_outputs {}
foreach gate [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}] {
  set held [expr {$mode eq "shift"}]
  foreach name {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "name == $name"]] eq "1"} { set held 1 }
  }
  if {!$held} continue
  incr held_gates
  set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter {direction == output}]]
  foreach clock_pin [get_pins -quiet -of_objects $clock_net -filter {direction == input}] {
    lappend gated_outputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $clock_pin] -filter {direction == output}]
  }
}
if {[llength $gated_outputs]} {
  foreach end [get_fanout -from $gated_outputs -endpoints_only] { dict set behind_gates [get_full_name $end] 1 }
}
if {$held_gates} {
  puts "$mode: $held_gates clock gates held open, [dict size $behind_gates] endpoints behind them are left to sign-off"
}

proc bounded_only {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { return 0 }
  sta::with_output_to_variable text [list report_checks -to $pins -format end]
  regexp {max_delay/setup group path delay} $text
}

set report [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
set heading ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*unconstrained endpoint*" $heading] && [dict exists $behind_gates $name]} continue
  # An endpoint that only a static port reaches is bounded by set_max_delay alone, which
  # check_setup does not count as a constraint
  if {[string match "*unconstrained endpoint*" $heading] && [bounded_only $name]} {
    puts "info $name is bounded by set_max_delay alone"
    continue
  }
  fail "$heading: $name"
}

# The bounds between asynchronous clocks must each cover a crossing
if {$mode in {func bist}} {
  foreach {from to} [expr {[info exists ::env(CROSSINGS)] ? $::env(CROSSINGS) : {clk ring_clk ring_clk clk}}] {
    set path [captured "report_checks -from \[get_clocks $from\] -to \[get_clocks $to\] -format end"]
    if {[regexp {VIOLATED|MET} $path]} continue
    if {$held_gates} {
      puts "info the bound from $from to $to covers no path here, with $held_gates clock gates held open; func mode checks it"
    } else {
      fail "the bound from $from to $to covers no path"
    }
  }
}

puts "check_sdc $design $mode: $failures failures"
exit [expr {$failures > 0}]
