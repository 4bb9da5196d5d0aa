# Top constraints shared by the four modes; the mode file sets ssb_mode and clk_period first (ps, fF)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' SRAM macros have a typical view only (flat timing)
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# BIST select: the TAP's register, its copy behind the clk synchronizer and the two registers
# that carry it to the halves of the row, which drive every partition's bist_en. All of them hold
# still through a run. The netlist keeps only QN of a flop, so the value there is inverted.
proc hold_register {cells value} {
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter {direction == output}] {
      set level [expr {[get_property $pin name] eq "QN" ? !$value : $value}]
      # The BIST select is static in func and bist
      set_case_analysis $level $pin
    }
  }
}
set bist_select_registers [concat [get_cells {u_tap.bist_select*}] [get_cells {u_bist_ctrl.u_tck_sync.sync_out[0]*}] \
                             [get_cells {bist_en_half*}]]

# Mode
switch $ssb_mode {
  func {
    # Functional mode: no scan, memories owned by the datapath
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    hold_register $bist_select_registers 0
  }
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    hold_register $bist_select_registers 1
  }
  shift {
    # Chains shift; clock gates forced open, reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port drivers and loads, as locked (the drivers left out for the top's own timing views)
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the top's own registers. Flat timing, which also
# sees the copies' registers, names the top's register nearest that mean in
# ::top_port_reference, so that it judges the ports as the top's own run does.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
  if {[info exists ::top_port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::top_port_reference($clock)]]
  }
  at_mean_arrival $clock
}
set clk_outside [port_reference clk]
set ring_outside [port_reference ring_clk]
set tck_outside [port_reference tck]

# IQ stream
set_input_delay {*}$clk_outside -max 420 [get_ports {iq_data[*] iq_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {iq_data[*] iq_valid}]

# Report
set_input_delay {*}$clk_outside -max 380 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$clk_outside -max 380 [get_ports {rpt_data[*] rpt_valid rpt_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rpt_data[*] rpt_valid rpt_last}]

# LLR bus
set_input_delay {*}$clk_outside -max 470 [get_ports {llr_in_data[*] llr_in_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {llr_in_data[*] llr_in_valid}]
set_output_delay {*}$clk_outside -max 470 [get_ports {llr_out_data[*] llr_out_valid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {llr_out_data[*] llr_out_valid}]

# Ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# TAP
set_input_delay {*}$tck_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Scan: 3.8 ns of the 10 ns shift period in the test modes and 300 ps of the clk period
# otherwise. A copy's scan ports have 4 ns and 400 ps at its pins. The top keeps 200 ps and, with
# the 10 to 30 ps by which its registers lead the copies', 100 ps for the port buffer and the wire
# between port and pin, so it delivers within the copy's own budgets.
set scan_budget [expr {$ssb_mode in {shift capture} ? 3800 : 300}]
# A copy's chains that begin on its ring_clk flops count their scan_in ports from ring_clk. They
# follow the partition's placement, so its abstract stage lists them, and the constraint check
# compares the list with the copy's timing view.
set copy_scan_clocks build/ssb_part/abstract/ssb_part_scan_clocks.tcl
if {![file readable $copy_scan_clocks]} { error "top SDC: no $copy_scan_clocks (the partition's abstract stage writes it)" }
source $copy_scan_clocks
set ring_scan_in {}
set clk_scan_in {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain < 144 && [lsearch -exact -integer $copy_ring_chains [expr {$chain % 18}]] >= 0} {
    lappend ring_scan_in "scan_in\[$chain\]"
  } else {
    lappend clk_scan_in "scan_in\[$chain\]"
  }
}
set_input_delay {*}$clk_outside -max $scan_budget [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Resets
if {$ssb_mode in {func bist}} {
  # rst_n and ring_rst_n assert asynchronously and leave through two-flop synchronizers, so
  # their wires only need a bound of one clk period and no hold check
  set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
  # test_mode bypasses the synchronizers and the tester drives both resets in step with the clocks
  set_input_delay {*}$clk_outside -max 4000 [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_outside -max 4000 [get_ports ring_rst_n]
  set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
  # The synchronizers are bypassed and not scanned, so their state is never read in these modes
  set_false_path -from [get_ports rst_n] -to [get_cells {u_rst_sync.u_stage*}]
  set_false_path -from [get_ports ring_rst_n] -to [get_cells {u_ring_rst_sync.u_stage*}]
}
# trst_n clears the TAP asynchronously in every mode; its release is bounded like a crossing
set_max_delay 941 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings
# The ring nodes' handshakes (clk and ring_clk) and the TAP's BIST select, launch and done
# (tck and clk) pass two-flop synchronizers, and the data beside them is held while it is read,
# so each crossing needs a bound of one clk period on its wire and no hold check.
if {$ssb_mode in {func bist}} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# The top's own ring node in the test modes, as in each copy
if {$ssb_mode in {shift capture}} {
  source constraints/ssb_ring_node_test.sdc
  ring_node_test_crossings ""
}
