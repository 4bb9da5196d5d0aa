// One-word register between a copy's cand_ port and the merge tree
module ssb_cand_reg (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  // The copy sends cand_ready straight into its table, so in_ready is a flop of
  // its own. The register takes a word only while empty, which halves the rate of
  // a copy's offer but keeps every path at the port registered.
  logic load;
  logic next_valid;

  assign load = in_valid && in_ready;
  assign next_valid = load || (out_valid && !out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= !next_valid;
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (load) begin
      out_data <= in_data;
      out_last <= in_last;
    end
  end

endmodule
