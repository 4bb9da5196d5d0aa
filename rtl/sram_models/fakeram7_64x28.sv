// Behavioral model of the fakeram7_64x28 macro for simulation; synthesis takes the macro's Liberty view
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic          we_in,
  input  logic [27:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [27:0] memory [64];

  // A write replaces the word, and every enabled access reads the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
