// IEEE 1149.1 TAP with IDCODE, BYPASS and the two BIST data registers.
// The controller and the shift registers run on the rising edge of tck, while the
// instruction, the BIST_CTRL bits and tdo change on the falling edge as the
// standard asks. Every flop clears asynchronously on trst_n. BIST_STATUS captures
// the controller's fail bits and cycle count only while the synchronized done is high.
module ssb_tap
  import ssb_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_select,
  output logic        bist_launch,
  input  logic        bist_done,
  input  logic [31:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  // State codes of IEEE 1149.1
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int STATUS_BITS = 49;

  tap_state_t state;
  tap_state_t next_state;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Done from the clk domain
  logic done_sync;

  ssb_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk     (tck),
    .reset   (!trst_n),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // IDCODE version from tie cell pairs
  logic [3:0] version;

  ssb_version_bit #(
    .VALUE(IDCODE_VERSION[0])
  ) u_version_0 (
    .value_out(version[0])
  );

  ssb_version_bit #(
    .VALUE(IDCODE_VERSION[1])
  ) u_version_1 (
    .value_out(version[1])
  );

  ssb_version_bit #(
    .VALUE(IDCODE_VERSION[2])
  ) u_version_2 (
    .value_out(version[2])
  );

  ssb_version_bit #(
    .VALUE(IDCODE_VERSION[3])
  ) u_version_3 (
    .value_out(version[3])
  );

  // One shift register serves every data register and shifts the selected length
  logic [STATUS_BITS-1:0] dr_shift;
  logic [STATUS_BITS-1:0] status_capture;

  assign status_capture = done_sync ? {bist_cycles, bist_fail, 1'b1} : '0;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {17'd0, version, IDCODE_PART};
        IR_BIST_CTRL: dr_shift <= {48'd0, bist_select};
        IR_BIST_STATUS: dr_shift <= status_capture;
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_BIST_CTRL: dr_shift[1:0] <= {tdi, dr_shift[1]};
        IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST_CTRL update: bit 0 selects, a 1 in bit 1 toggles the launch request.
  // Test-Logic-Reset also drops the select, so the macros return to the core.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_select <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_select <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_select <= dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_launch <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[1]) begin
      bist_launch <= !bist_launch;
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
