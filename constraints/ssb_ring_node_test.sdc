# Ring node crossings in shift and capture (ps), for the node under prefix (empty at its own level)
#
# The tester drives clk and ring_clk in phase in these modes, but a capture cycle pulses only one of
# them (specification, "Levels and clocks", the capture rule) and shift never uses the functional D
# inputs. So the node's functional crossings get the func bound with no hold check, named by the
# synchronizers' first stages and the held words. The chains' crossings through the lockup latches
# stay timed.
proc ring_node_test_crossings {prefix} {
  set node ${prefix}u_ring_node

  # request into the clk synchronizer
  set_max_delay 941 -ignore_clock_latency -from [get_cells "$node.request\$*"] -to [get_pins "$node.u_request_sync.stage1*/D"]
  set_false_path -hold -from [get_cells "$node.request\$*"] -to [get_pins "$node.u_request_sync.stage1*/D"]

  # ack into the ring_clk synchronizer
  set_max_delay 941 -ignore_clock_latency -from [get_cells "$node.ack\$*"] -to [get_pins "$node.u_ack_sync.stage1*/D"]
  set_false_path -hold -from [get_cells "$node.ack\$*"] -to [get_pins "$node.u_ack_sync.stage1*/D"]

  # held frame, copied on the clk side
  set frame_copies [get_pins "$node.reg_addr*/D $node.reg_wdata*/D $node.reg_write*/D"]
  set_max_delay 941 -ignore_clock_latency -from [get_cells "$node.frame*"] -to $frame_copies
  set_false_path -hold -from [get_cells "$node.frame*"] -to $frame_copies

  # held read value, taken into the ring hop register
  set_max_delay 941 -ignore_clock_latency -from [get_cells "$node.read_data*"] -to [get_pins "$node.ring_out_data*/D"]
  set_false_path -hold -from [get_cells "$node.read_data*"] -to [get_pins "$node.ring_out_data*/D"]
}
