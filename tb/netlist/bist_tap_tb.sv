// Gate-level TAP and BIST bench for the routed top with its eight routed copies
`timescale 1ns / 10ps

module bist_tap_tb;

  localparam logic [31:0] BASE_IDCODE = 32'h255B_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int RST_CYCLES = 16;
  localparam int RING_RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;
  localparam int BIST_LIMIT_CYCLES = 40000;
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;
  localparam int STATUS_POLLS = 80;
  localparam real TIMEOUT_NS = 500_000.0;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  // In zero-delay simulation the 941 ps period only needs to be exact in cycles, so clk runs
  // at 1 ns. The three clocks are offset so that no two edges coincide.
  always #0.5 clk = ~clk;
  initial begin
    #0.2;
    forever #5 ring_clk = ~ring_clk;
  end
  initial begin
    #0.3;
    forever #10 tck = ~tck;
  end

  // Device under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire rpt_last;
  wire [255:0] llr_out_data;
  wire llr_out_valid;
  wire [47:0] ring_out_data;
  wire ring_out_valid;
  wire [149:0] scan_out;

  ssb_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .iq_data       (32'd0),
    .iq_valid      (1'b0),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_ready     (1'b1),
    .llr_in_data   (256'd0),
    .llr_in_valid  (1'b0),
    .llr_out_data  (llr_out_data),
    .llr_out_valid (llr_out_valid),
    .ring_in_data  (48'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (150'd0),
    .scan_out      (scan_out)
  );

  // Results
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("bist_tap_tb: error at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("bist_tap_tb: %s", message);
  endtask

  // TAP controller model
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo changes on the falling edge, so at a rising edge it belongs to the state being left
  tap_state_t tap_state = TLR;
  logic watching = 1'b0;
  int tdo_errors = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (watching && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        tdo_errors++;
        if (tdo_errors <= 4) fail($sformatf("tdo is %b in state %s", tdo, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // TAP driver
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_steps(input logic mode, input int count);
    logic unused;
    repeat (count) tap_step(mode, 1'b0, unused);
  endtask

  // Both scans start and end in Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) tap_step(i == 3, code[i], captured[i]);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // The layout's IDCODE, set by +idcode=HHHHHHHH for a layout other than the base
  logic [31:0] expected_idcode = BASE_IDCODE;

  task automatic read_idcode_plusarg();
    string text;
    bit valid;
    if (!$value$plusargs("idcode=%s", text)) begin
      note($sformatf("expecting IDCODE %h, the base's", expected_idcode));
      return;
    end

    // A malformed value fails the run, since falling back to the base could pass the wrong layout
    valid = text.len() == 8;
    for (int i = 0; i < text.len(); i++) begin
      valid &= text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]};
    end
    if (!valid) begin
      fail($sformatf("+idcode=%s is not 8 hex digits", text));
      return;
    end
    expected_idcode = 32'(text.atohex());
    note($sformatf("expecting IDCODE %h from +idcode", expected_idcode));
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] value;
    tap_dr(32, 64'd0, value);
    if (value[31:0] !== expected_idcode) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, expected_idcode));
    end else begin
      note($sformatf("IDCODE %h %s", value[31:0], when));
    end
  endtask

  // A bypass register captures 0 and then shows tdi one clock late
  localparam logic [15:0] PATTERN = 16'hA5C3;

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] value;
    tap_ir(code);
    tap_dr(17, {47'd0, 1'b0, PATTERN}, value);
    if (value[16:0] !== {PATTERN, 1'b0}) begin
      fail($sformatf("instruction %b shifted %h, expected bypass %h", code, value[16:0], {PATTERN, 1'b0}));
    end else begin
      note($sformatf("instruction %b is a 1-bit bypass", code));
    end
  endtask

  // Resets, each for its minimum length
  task automatic reset_all();
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RST_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
    watching = 1'b1;
    note($sformatf("resets held for %0d clk, %0d ring_clk and %0d tck cycles",
                   RST_CYCLES, RING_RST_CYCLES, TRST_CYCLES));
  endtask

  // BIST through the TAP
  logic [31:0] expected_fail = '0;
  logic [48:0] status;
  int bist_cycles = -1;

  // +one_scan_launch launches with 11 alone, while the select is still 0
  bit one_scan = 1'b0;

  task automatic run_bist();
    logic [63:0] value;
    logic done = 1'b0;
    int polls = 0;

    tap_ir(IR_BIST_CTRL);
    if (one_scan) begin
      tap_dr(2, 64'b11, value);
      if (value[0] !== 1'b0) fail("BIST_CTRL captured select 1 before the one-scan launch");
      note("BIST selected and launched in one scan");
    end else begin
      tap_dr(2, 64'b01, value);
      if (value[0] !== 1'b0) fail("BIST_CTRL captured select 1 before it was set");
      tap_dr(2, 64'b11, value);
      if (value[0] !== 1'b1) fail("BIST_CTRL captured select 0 after it was set");
      note("BIST selected and launched");
    end

    tap_ir(IR_BIST_STATUS);
    while (!done && polls < STATUS_POLLS) begin
      tap_dr(49, 64'd0, value);
      status = value[48:0];
      done = status[0];
      polls++;
    end
    if (!done) begin
      fail($sformatf("BIST_STATUS shows no done after %0d polls", polls));
      return;
    end

    bist_cycles = int'(status[48:33]);
    note($sformatf("BIST done after %0d polls, fail %h, expected %h, %0d cycles",
                   polls, status[32:1], expected_fail, bist_cycles));
    if (status[32:1] !== expected_fail) begin
      fail($sformatf("BIST fail bits %h, expected %h", status[32:1], expected_fail));
    end
    if (bist_cycles < BIST_MIN_CYCLES || bist_cycles >= BIST_LIMIT_CYCLES) begin
      fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, BIST_MIN_CYCLES,
                     BIST_LIMIT_CYCLES - 1));
    end

    tap_ir(IR_BIST_CTRL);
    tap_dr(2, 64'b00, value);
  endtask

  // Test
  initial begin
    if ($value$plusargs("expect_fail=%h", expected_fail)) begin
      note($sformatf("expecting fail bits %h", expected_fail));
    end
    one_scan = $test$plusargs("one_scan_launch");
    read_idcode_plusarg();

    reset_all();

    // IDCODE straight after trst_n, and the one-scan launch straight after that
    tap_steps(1'b0, 1);
    check_idcode("after trst_n");
    if (one_scan) run_bist();

    // BYPASS, then five TMS=1 clocks back to IDCODE
    check_bypass(IR_BYPASS);
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    check_idcode("after five TMS=1 clocks");
    check_bypass(IR_UNUSED);
    tap_ir(IR_IDCODE);
    check_idcode("after loading 0001");

    // Internal resets have long passed by now
    if (!one_scan) run_bist();

    tap_steps(1'b0, 4);
    watching = 1'b0;
    if (tdo_errors > 0) fail($sformatf("tdo was not 0 outside the shift states at %0d rising edges", tdo_errors));
    if (bist_cycles >= 0) $display("FIGURE bist_cycles %0d", bist_cycles);
    if (errors == 0) begin
      $display("PASS bist_tap: TAP checks and BIST run (fail %h, %0d cycles)", status[32:1], bist_cycles);
    end else begin
      $display("FAIL bist_tap: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("FAIL bist_tap: no end after %0.0f ns", TIMEOUT_NS);
    $finish;
  end

endmodule
