// Shift-mode bench for a stitched netlist: one scan_in vector a cycle from stimulus.txt, one
// scan_out vector a cycle to response.txt
`timescale 1ns / 10ps

module scan_shift_tb;

  // The simulation script sets SCAN_WIDTH from the stimulus, one bit a chain
  localparam int CHAINS = `SCAN_WIDTH;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // clk and ring_clk in phase at 10 ns, as the tester drives them in shift
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;
  always #10 tck = ~tck;

`ifdef SCAN_TOP
  ssb_top dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .tck       (tck),
    .rst_n     (1'b1),
    .ring_rst_n(1'b1),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ssb_part dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (1'b1),
    .ring_rst_n(1'b1),
    .part_id   (3'd0),
    .bist_en   (1'b0),
    .bist_start(1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Each cycle reads scan_out 1 ns before the rising edge, after the top's output lockup latches
  // have opened at the falling edge, and then sets the next vector, which that edge shifts in
  integer stimulus;
  integer response;
  integer cycles = 0;
  logic [CHAINS-1:0] vector;

  initial begin
    stimulus = $fopen("stimulus.txt", "r");
    response = $fopen("response.txt", "w");
    if (stimulus == 0 || response == 0) $fatal(1, "scan_shift_tb: cannot open stimulus.txt or response.txt");
    while ($fscanf(stimulus, "%b\n", vector) == 1) begin
      @(negedge clk);
      #4;
      $fwrite(response, "%b\n", scan_out);
      scan_in = vector;
      cycles = cycles + 1;
    end
    $fclose(response);
    $display("scan_shift_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
