// Top register file on the clk side of ring node 0
module ssb_top_regs
  import ssb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ready,
  output logic [31:0]            reg_rdata,
  output logic [8:0]             window_blocks,
  output logic                   continuous,
  output logic [COPIES-1:0][6:0] raster_step,
  output logic                   command_write,
  output logic [10:0]            command_data,
  input  logic [31:0]            seq_status
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SEQ_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SEQ_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_SEQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_RASTER_STEP = 8'h08;

  localparam int STOP_BIT = 31;

  // Accesses wait in the ring node while the clk side is in reset
  assign reg_ready = !rst;

  logic access;
  logic write_access;

  assign access = reg_valid && reg_ready;
  assign write_access = access && reg_write;

  assign command_write = write_access && reg_addr == ADDR_SEQ_COMMAND;
  assign command_data = reg_wdata[10:0];

  // SEQ_CONTROL, whose continuous bit the stop bit of SEQ_COMMAND clears
  always_ff @(posedge clk) begin
    if (rst) begin
      window_blocks <= 9'(WINDOW_BLOCKS_MAX);
      continuous <= 1'b0;
    end else if (write_access && reg_addr == ADDR_SEQ_CONTROL) begin
      window_blocks <= reg_wdata[8:0];
      continuous <= reg_wdata[9];
    end else if (command_write && reg_wdata[STOP_BIT]) begin
      continuous <= 1'b0;
    end
  end

  // RASTER_STEP of each copy
  always_ff @(posedge clk) begin
    if (rst) begin
      raster_step <= '0;
    end else if (write_access && reg_addr[7:3] == ADDR_RASTER_STEP[7:3]) begin
      raster_step[reg_addr[2:0]] <= reg_wdata[6:0];
    end
  end

  // Read data
  always_comb begin
    reg_rdata = '0;
    if (reg_addr[7:3] == ADDR_RASTER_STEP[7:3]) begin
      reg_rdata[6:0] = raster_step[reg_addr[2:0]];
    end else begin
      case (reg_addr)
        ADDR_ID: reg_rdata = TOP_ID;
        ADDR_SEQ_CONTROL: reg_rdata[9:0] = {continuous, window_blocks};
        ADDR_SEQ_STATUS: reg_rdata = seq_status;
        default: reg_rdata = '0;
      endcase
    end
  end

endmodule
