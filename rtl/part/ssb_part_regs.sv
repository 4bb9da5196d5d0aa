// Registers of the copy, on the clk side of its ring node
module ssb_part_regs
  import ssb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  part_id,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ready,

  input  logic [6:0]  status,
  input  logic [6:0]  peak_count,
  input  logic [2:0]  result_count,
  input  logic [15:0] blocks_count,
  input  logic [15:0] captures_count,
  input  logic [31:0] pss_cycles,
  input  logic [31:0] sss_cycles,
  input  logic [31:0] dmrs_cycles,
  input  logic [15:0] ignored_count,

  output logic        peak_read_req,
  output logic [5:0]  peak_index,
  input  logic        peak_read_valid,
  input  logic [27:0] peak_read_data,

  output logic [31:0] peak_threshold,
  output logic [31:0] capture_threshold,
  output logic [16:0] period
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_PEAK_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_CAPTURE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_PEAK_INDEX = 8'h04;
  localparam logic [7:0] ADDR_PEAK_DATA = 8'h05;
  localparam logic [7:0] ADDR_BLOCKS = 8'h06;
  localparam logic [7:0] ADDR_CAPTURES = 8'h07;
  localparam logic [7:0] ADDR_PSS_CYCLES = 8'h08;
  localparam logic [7:0] ADDR_SSS_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_DMRS_CYCLES = 8'h0A;
  localparam logic [7:0] ADDR_IGNORED = 8'h0B;
  localparam logic [7:0] ADDR_LANES = 8'h0C;
  localparam logic [7:0] ADDR_PERIOD = 8'h0D;

  logic        write_access;
  logic        peak_access;
  logic        peak_requested;
  logic        peak_data_ready;
  logic [27:0] peak_data;

  assign write_access = reg_valid && reg_ready && reg_write;
  assign peak_access = reg_valid && !reg_write && reg_addr == ADDR_PEAK_DATA;

  // A PEAK_DATA read holds the access until the list has answered
  assign reg_ready = !peak_access || peak_data_ready;

  // Clock of the held words
  logic held_clk;

  ssb_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (reg_valid || peak_read_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_requested <= 1'b0;
      peak_data_ready <= 1'b0;
      peak_read_req <= 1'b0;
    end else begin
      peak_read_req <= peak_access && !peak_requested;
      if (peak_access && !peak_requested) begin
        peak_requested <= 1'b1;
      end
      if (peak_read_valid) begin
        peak_data_ready <= 1'b1;
      end
      if (peak_access && peak_data_ready) begin
        peak_requested <= 1'b0;
        peak_data_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge held_clk) begin
    if (rst) begin
      peak_data <= '0;
    end else if (peak_read_valid) begin
      peak_data <= peak_read_data;
    end
  end

  // Writable registers

  always_ff @(posedge held_clk) begin
    if (rst) begin
      peak_threshold <= PEAK_THRESHOLD_RESET;
      capture_threshold <= CAPTURE_THRESHOLD_RESET;
      peak_index <= '0;
      period <= 17'(PERIOD_SAMPLES);
    end else if (write_access) begin
      case (reg_addr)
        ADDR_PEAK_THRESHOLD: peak_threshold <= reg_wdata;
        ADDR_CAPTURE_THRESHOLD: capture_threshold <= reg_wdata;
        ADDR_PEAK_INDEX: peak_index <= reg_wdata[5:0];
        ADDR_PERIOD: period <= reg_wdata[16:0];
        default: ;
      endcase
    end
  end

  // Read multiplexer

  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = COPY_ID | {29'd0, part_id};
      ADDR_STATUS: reg_rdata = {13'd0, result_count, 1'b0, peak_count, 1'b0, status};
      ADDR_PEAK_THRESHOLD: reg_rdata = peak_threshold;
      ADDR_CAPTURE_THRESHOLD: reg_rdata = capture_threshold;
      ADDR_PEAK_INDEX: reg_rdata = {26'd0, peak_index};
      ADDR_PEAK_DATA: reg_rdata = {4'd0, peak_data};
      ADDR_BLOCKS: reg_rdata = {16'd0, blocks_count};
      ADDR_CAPTURES: reg_rdata = {16'd0, captures_count};
      ADDR_PSS_CYCLES: reg_rdata = pss_cycles;
      ADDR_SSS_CYCLES: reg_rdata = sss_cycles;
      ADDR_DMRS_CYCLES: reg_rdata = dmrs_cycles;
      ADDR_IGNORED: reg_rdata = {16'd0, ignored_count};
      ADDR_LANES: reg_rdata = 32'(SSS_LANES);
      ADDR_PERIOD: reg_rdata = {15'd0, period};
      default: reg_rdata = '0;
    endcase
  end

endmodule
