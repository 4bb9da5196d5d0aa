module ssb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_qn;
  logic stage2_qn;

  // Stage 1 clears and stage 2 sets, so the QN chain needs no inverter
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(async_rst_n),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (async_rst_n),
    .QN    (stage2_qn)
  );

  // Scan tests drive the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : stage2_qn;

endmodule
