// LLR pass-through register, with no reset so that no beat is lost
module ssb_llr_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] llr_in_data,
  input  logic         llr_in_valid,
  output logic [255:0] llr_out_data,
  output logic         llr_out_valid
);

  logic data_clk;

  ssb_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (llr_in_valid),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    llr_out_data <= llr_in_data;
  end

  always_ff @(posedge clk) begin
    llr_out_valid <= llr_in_valid;
  end

endmodule
