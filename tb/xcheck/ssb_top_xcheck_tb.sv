// Four-state check that no control output of the top is unknown after reset
`timescale 1ns/1ps
module ssb_top_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [31:0] iq_data = '0;
  logic iq_valid = 1'b0;
  logic rpt_ready = 1'b1;
  logic [255:0] llr_in_data = '0;
  logic llr_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ssb_pkg::TOP_SCAN_CHAINS-1:0] scan_in = '0;

  logic tdo;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_last;
  logic [255:0] llr_out_data;
  logic llr_out_valid;
  logic [47:0] ring_out_data;
  logic ring_out_valid;
  logic [ssb_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  int errors = 0;

  ssb_top dut (
    .clk, .ring_clk, .tck, .rst_n, .ring_rst_n, .trst_n, .tms, .tdi, .tdo,
    .iq_data, .iq_valid,
    .rpt_data, .rpt_valid, .rpt_ready, .rpt_last,
    .llr_in_data, .llr_in_valid, .llr_out_data, .llr_out_valid,
    .ring_in_data, .ring_in_valid, .ring_out_data, .ring_out_valid,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always #0.4705 clk = ~clk;
  always #5 ring_clk = ~ring_clk;
  always #10 tck = ~tck;

  task automatic check_known(input string when);
    if ($isunknown({rpt_valid, rpt_last, llr_out_valid, ring_out_valid, tdo})) begin
      $display("XCHECK FAIL %s: rpt_valid=%b rpt_last=%b llr_out_valid=%b ring_out_valid=%b tdo=%b",
               when, rpt_valid, rpt_last, llr_out_valid, ring_out_valid, tdo);
      errors++;
    end
  endtask

  // The minimum reset lengths: 16 clk, 8 ring_clk and 2 tck cycles
  initial begin
    // skip_reset is the bad input that the check must fail on
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      trst_n = 1'b1;
    end else begin
      repeat (2) @(posedge tck);
      repeat (16) @(posedge clk);
      repeat (8) @(posedge ring_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      check_known($sformatf("clk cycle %0d after reset", cycle));
      @(negedge clk);
    end
    if (errors == 0) begin
      $display("XCHECK PASS ssb_top");
    end else begin
      $display("XCHECK FAIL ssb_top: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
