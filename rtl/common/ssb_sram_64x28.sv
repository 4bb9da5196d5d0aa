module ssb_sram_64x28 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0] addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic          bist_en,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [5:0] bist_addr,
  input  logic [27:0] bist_wdata
);

  logic memory_ce;
  logic memory_clk;

  assign memory_ce = bist_en ? bist_ce : ce;

  // The macro's view charges every clock edge, whatever the chip enable, so the clock reaches it
  // only in the cycles that access it. The macro holds no state that a reset clears.
  ssb_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (memory_ce),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(memory_clk)
  );

  fakeram7_64x28 u_mem (
    .clk    (memory_clk),
    .ce_in  (memory_ce),
    .we_in  (bist_en ? bist_we : we),
    .addr_in(bist_en ? bist_addr : addr),
    .wd_in  (bist_en ? bist_wdata : wdata),
    .rd_out (rdata)
  );

endmodule
