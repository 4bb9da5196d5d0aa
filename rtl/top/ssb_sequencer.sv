// Hypothesis sequencer: turns SEQ_COMMAND writes into seq_ commands for all copies.
// An accepted command waits until no copy is busy, goes out to every copy in one
// cycle (START with each copy's raster step, or CAPTURE to one copy and REPORT to
// the others), and then the sequencer waits until rpt_last has been taken. In
// continuous mode a window's report end sends the next START.
module ssb_sequencer
  import ssb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [8:0]              window_blocks,
  input  logic                    continuous,
  input  logic [COPIES-1:0][6:0]  raster_step,
  input  logic                    command_write,
  input  logic [10:0]             command_data,
  input  logic [COPIES-1:0]       copy_busy,
  input  logic                    rpt_valid,
  input  logic                    rpt_ready,
  input  logic                    rpt_last,
  output logic                    seq_valid,
  output logic [COPIES-1:0][1:0]  seq_op,
  output logic [COPIES-1:0][15:0] seq_arg,
  output logic [31:0]             status
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    REPORT
  } state_t;

  state_t state;

  // Copy status from the copies' pins
  logic [COPIES-1:0] copy_busy_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_busy_reg <= '0;
    end else begin
      copy_busy_reg <= copy_busy;
    end
  end

  // Command decode
  logic       request_start;
  logic       request_capture;
  logic       request;
  logic       accept;
  logic       report_end;

  assign request_start = command_data[0];
  assign request_capture = command_data[1];
  assign request = command_write && (request_start || request_capture);
  assign accept = request && state == IDLE;
  assign report_end = rpt_valid && rpt_ready && rpt_last;

  // Command held from acceptance to issue
  logic       window_command;
  logic [2:0] capture_copy;
  logic [5:0] capture_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_command <= 1'b0;
      capture_copy <= '0;
      capture_entry <= '0;
    end else if (accept) begin
      window_command <= request_start;
      capture_copy <= command_data[4:2];
      capture_entry <= command_data[10:5];
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (copy_busy_reg == '0) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (report_end) begin
            if (window_command && continuous) begin
              state <= ISSUE;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command to the copies, first stage of the fan-out
  logic issue;

  assign issue = state == ISSUE && copy_busy_reg == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
    end else begin
      seq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_op <= '0;
      seq_arg <= '0;
    end else if (issue) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        if (window_command) begin
          seq_op[copy] <= SEQ_START;
          seq_arg[copy] <= {window_blocks, raster_step[copy]};
        end else if (capture_copy == 3'(copy)) begin
          seq_op[copy] <= SEQ_CAPTURE;
          seq_arg[copy] <= {10'd0, capture_entry};
        end else begin
          seq_op[copy] <= SEQ_REPORT;
          seq_arg[copy] <= '0;
        end
      end
    end
  end

  // Status counters
  logic       report_active;
  logic [7:0] windows_done;
  logic [7:0] ignored;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_active <= 1'b0;
      windows_done <= '0;
      ignored <= '0;
    end else begin
      if (report_end) begin
        report_active <= 1'b0;
      end else if (rpt_valid) begin
        report_active <= 1'b1;
      end

      if (state == REPORT && report_end && window_command) begin
        windows_done <= windows_done + 8'd1;
      end

      if (request && state != IDLE && ignored != 8'hFF) begin
        ignored <= ignored + 8'd1;
      end
    end
  end

  assign status = {ignored, copy_busy_reg, windows_done, 6'd0, report_active, state != IDLE};

endmodule
