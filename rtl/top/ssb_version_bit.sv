// One bit of the IDCODE version from a pair of tie cells. Both cells are placed beside the
// IDCODE register, so that a metal-only change can move the bit from one to the other.
module ssb_version_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value_out
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value_out = VALUE ? high : low;

endmodule
