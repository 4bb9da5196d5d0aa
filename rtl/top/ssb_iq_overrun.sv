// Sticky flag for IQ samples that arrive closer than the copies can take them.
// A down-counter starts at 31 on each valid sample, so a sample seen while it
// is still above zero came fewer than 32 cycles after the one before. The
// first sample after reset finds the counter at zero and never sets the flag.
module ssb_iq_overrun (
  input  logic clk,
  input  logic rst,
  input  logic sample_valid,
  input  logic clear,
  output logic overrun
);

  localparam int SPACING = 32;

  logic [4:0] holdoff;
  logic       early;

  assign early = sample_valid && holdoff != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '0;
    end else if (sample_valid) begin
      holdoff <= 5'(SPACING - 1);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 5'd1;
    end
  end

  // A clear in the cycle of an overrun loses to it
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (early) begin
      overrun <= 1'b1;
    end else if (clear) begin
      overrun <= 1'b0;
    end
  end

endmodule
