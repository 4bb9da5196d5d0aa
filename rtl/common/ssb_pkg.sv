package ssb_pkg;

  // Row and test structure
  localparam int COPIES = 8;
  localparam int SCAN_CHAINS = 18;
  // The top's own flops form chains of their own beside the copies' chains
  localparam int TOP_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = COPIES * SCAN_CHAINS + TOP_CHAINS;

  // SSS correlation lanes; must divide 112. Fourteen is the fewest that meet the
  // SSS cycle goal (eight would need 16,002 cycles with no pipeline latency at all).
  localparam int SSS_LANES = 14;

  // Search window
  localparam int WINDOW_BLOCKS_MAX = 300;
  localparam int PERIOD_SAMPLES = 76800;
  localparam int PEAK_DEPTH = 64;
  localparam int RESULT_DEPTH = 4;

  // Fixed-point choices of the transforms (bit s set: stage s halves)
  localparam logic [8:0] FWD512_SCALE = 9'b1_1111_1111;
  localparam logic [8:0] INV512_SCALE = 9'b1_1110_0000;
  localparam logic [7:0] FWD256_SCALE = 8'b1111_1111;
  localparam int TEMPLATE_SHIFT = 5;

  // Register defaults
  localparam logic [31:0] PEAK_THRESHOLD_RESET = 32'h0008_0000;
  localparam logic [31:0] CAPTURE_THRESHOLD_RESET = 32'h0020_0000;
  localparam logic [31:0] TOP_ID = 32'h55B0_0000;
  localparam logic [31:0] COPY_ID = 32'h55B1_0000;
  // IDCODE: the version field comes from tie cells (ssb_version_bit) and changes with each layout
  localparam logic [3:0] IDCODE_VERSION = 4'h5;
  localparam logic [27:0] IDCODE_PART = 28'h55B_0001;

  // Sequencer commands on seq_op
  localparam logic [1:0] SEQ_START = 2'd0;
  localparam logic [1:0] SEQ_CAPTURE = 2'd1;
  localparam logic [1:0] SEQ_REPORT = 2'd2;

  // Ring frame fields
  localparam int RING_WIDTH = 48;
  localparam int RING_WRITE = 47;
  localparam int RING_ACK = 46;
  localparam int RING_NODE_LSB = 42;
  localparam int RING_ADDR_LSB = 32;

  // Empty candidate word
  localparam logic [63:0] EMPTY_WORD = 64'h1;

  // Logarithmic 6-bit metric: twice the leading-one position plus the bit below it
  function automatic logic [5:0] log_metric6(input logic [31:0] value);
    logic [6:0] metric;
    metric = 7'd0;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        metric = 7'(2 * bit_index) + 7'(value[bit_index - 1]);
      end
    end
    if (metric > 7'd63) begin
      metric = 7'd63;
    end
    return metric[5:0];
  endfunction

endpackage
