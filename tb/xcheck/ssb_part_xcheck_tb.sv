// Four-state check that no control output of the partition is unknown after reset
`timescale 1ns/1ps
module ssb_part_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] iq_data = '0;
  logic iq_valid = 1'b0;
  logic seq_valid = 1'b0;
  logic [1:0] seq_op = '0;
  logic [15:0] seq_arg = '0;
  logic cand_ready = 1'b1;
  logic [255:0] llr_in_data = '0;
  logic llr_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic bist_en = 1'b0;
  logic bist_start = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ssb_pkg::SCAN_CHAINS-1:0] scan_in = '0;

  logic seq_busy;
  logic [63:0] cand_data;
  logic cand_valid;
  logic cand_last;
  logic [255:0] llr_out_data;
  logic llr_out_valid;
  logic [47:0] ring_out_data;
  logic ring_out_valid;
  logic bist_done;
  logic [3:0] bist_fail;
  logic [ssb_pkg::SCAN_CHAINS-1:0] scan_out;

  int errors = 0;

  ssb_part dut (
    .clk, .ring_clk, .rst_n, .ring_rst_n, .part_id(3'd5),
    .iq_data, .iq_valid,
    .seq_valid, .seq_op, .seq_arg, .seq_busy,
    .cand_data, .cand_valid, .cand_ready, .cand_last,
    .llr_in_data, .llr_in_valid, .llr_out_data, .llr_out_valid,
    .ring_in_data, .ring_in_valid, .ring_out_data, .ring_out_valid,
    .bist_en, .bist_start, .bist_done, .bist_fail,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always #0.4705 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  task automatic check_known(input string when);
    if ($isunknown({seq_busy, cand_valid, llr_out_valid, ring_out_valid, bist_done, bist_fail})) begin
      $display("XCHECK FAIL %s: seq_busy=%b cand_valid=%b llr_out_valid=%b ring_out_valid=%b bist_done=%b bist_fail=%b",
               when, seq_busy, cand_valid, llr_out_valid, ring_out_valid, bist_done, bist_fail);
      errors++;
    end
  endtask

  // The minimum reset lengths: 16 clk and 8 ring_clk cycles
  initial begin
    // skip_reset is the bad input that the check must fail on
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      repeat (16) @(posedge clk);
      @(posedge ring_clk);
      repeat (8) @(posedge ring_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      check_known($sformatf("clk cycle %0d after reset", cycle));
      @(negedge clk);
    end
    if (errors == 0) begin
      $display("XCHECK PASS ssb_part");
    end else begin
      $display("XCHECK FAIL ssb_part: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
