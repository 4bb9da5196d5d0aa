# Partition constraints shared by the four modes; the mode file sets ssb_mode and clk_period first (ps, fF)

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Mode
switch $ssb_mode {
  func {
    # Functional mode: no scan, memories owned by the datapath
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_en]
  }
  bist {
    # The top's BIST select reaches bist_en and holds still for a whole run
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_en]
  }
  shift {
    # Chains shift; the clock gates are forced open through their test enable
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port drivers and loads (left out for the abstract's timing views)
set clock_ports [get_ports {clk ring_clk}]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# The LLR bus drives the next copy's input across the channel: its pin (up to 16 fF in the view)
# and the channel's wire
set_load 20 [get_ports {llr_out_data[*] llr_out_valid}]

# Port groups
set clk_inputs [get_ports {rst_n iq_data[*] iq_valid seq_valid seq_op[*] seq_arg[*] cand_ready
                           llr_in_data[*] llr_in_valid bist_start}]
if {$ssb_mode in {shift capture}} {
  lappend clk_inputs {*}[get_ports bist_en]
}
set clk_outputs [get_ports {seq_busy cand_data[*] cand_valid cand_last llr_out_data[*] llr_out_valid
                            bist_done bist_fail[*]}]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# clk ports: every one is registered at the pin on both levels, half the period less margins
set_input_delay {*}$clk_outside -max 400 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 400 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# part_id is tied to the copy's number at the top and never changes. It feeds registers of both
# clocks, so it is bounded like a crossing from the pin on, with no hold check. As a clk input its
# budget would count from the clk tree's mean arrival, which the ring_clk bound does not subtract.
set_max_delay 941 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# Ring ports: 4 ns of the 10 ns ring period
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports on clk: 4 ns of the 10 ns shift period in the test modes. In func and bist
# the same pins hold the clk budget, because the chain's first and last flops are clocked there too.
set scan_budget [expr {$ssb_mode in {shift capture} ? 4000 : 400}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Crossings
if {$ssb_mode in {func bist}} {
  # clk and ring_clk are asynchronous here. The ring node's request and acknowledge pass
  # two-flop synchronizers, and the held frame and register value are stable while they are read,
  # so each crossing only needs a bound of one clk period on its wire and no hold check.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# The ring node's own crossings in the test modes follow the capture rule
if {$ssb_mode in {shift capture}} {
  source constraints/ssb_ring_node_test.sdc
  ring_node_test_crossings ""
}
