// One SSS correlation lane: adds or subtracts the broadcast element.
module ssb_sss_lane #(
  parameter int ACC_WIDTH = 23
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        enable,
  input  logic                        first,
  input  logic                        negate,
  input  logic signed [15:0]          sample_re,
  input  logic signed [15:0]          sample_im,
  output logic signed [ACC_WIDTH-1:0] acc_re,
  output logic signed [ACC_WIDTH-1:0] acc_im
);

  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;
  logic signed [ACC_WIDTH-1:0] term_re;
  logic signed [ACC_WIDTH-1:0] term_im;

  assign base_re = first ? '0 : acc_re;
  assign base_im = first ? '0 : acc_im;
  assign term_re = ACC_WIDTH'(sample_re);
  assign term_im = ACC_WIDTH'(sample_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (enable) begin
      if (negate) begin
        acc_re <= base_re - term_re;
        acc_im <= base_im - term_im;
      end else begin
        acc_re <= base_re + term_re;
        acc_im <= base_im + term_im;
      end
    end
  end

endmodule
