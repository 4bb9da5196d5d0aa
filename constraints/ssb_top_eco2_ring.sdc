# Ring node crossing of the metal-only ECO's clear bit in shift and capture (ps)
#
# reg_wdata[11] sits on a spare flop, whose name the ring node's test-mode exceptions do not
# cover (constraints/ssb_ring_node_test.sdc). The held frame into the spare flops therefore gets
# the same bound as the other frame copies, one clk period with no hold check, for the same
# reason: a capture cycle pulses only one of clk and ring_clk, and shift never uses the functional
# D inputs. Of the spare flops only the clear bit's has such a path. The patched RTL's own netlist
# has no spare flop (its clear bit keeps the RTL's name), so there the exception is not set.
set spare_frame_copies [get_pins -quiet {spare_*_SDFHx1_*/D}]
if {[llength $spare_frame_copies]} {
  set_max_delay 941 -ignore_clock_latency -from [get_cells {u_ring_node.frame*}] -to $spare_frame_copies
  set_false_path -hold -from [get_cells {u_ring_node.frame*}] -to $spare_frame_copies
}
