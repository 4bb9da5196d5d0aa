# The flow's synthesis again, writing its inner stages for eqcheck: gatesyn tools/eqcheck_synth.tcl STAGES_DIR THREADS SYNTH_ARGS...
# The stages only guide the proof and leave the netlist as it was, so the netlist of this run
# must equal the flow's byte for byte (the thread count changes nothing either).

set stages_dir [lindex $argv 0]
set threads [lindex $argv 1]
set argv [lrange $argv 2 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  set_thread_count $::threads
  synthesize_plain {*}$args -stages $::stages_dir
}

source tools/synth.tcl
