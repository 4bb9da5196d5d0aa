// Command decoder and state machine of the copy.
// START runs a search window, CAPTURE reads a peak-list entry and asks the
// search for a capture at the entry's next occurrence, and REPORT does
// neither. Every command ends by offering the result table, and seq_busy
// stays high until the offer's last word has been taken. The controller also
// owns the peak list's read port and serves the PEAK_DATA register through it.
module ssb_copy_ctrl
  import ssb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  part_id,

  input  logic        seq_valid,
  input  logic [1:0]  seq_op,
  input  logic [15:0] seq_arg,
  output logic        seq_busy,

  input  logic [23:0] sample_count,
  input  logic        cap_busy,
  input  logic        cap_done,
  input  logic [16:0] cap_timing,
  input  logic [2:0]  cap_cfo,
  input  logic        window_done,
  input  logic        backend_done,
  input  logic [9:0]  nid,
  input  logic [2:0]  ibar,
  input  logic [15:0] sss_metric,
  input  logic [5:0]  dmrs_metric,
  input  logic        offer_done,
  input  logic [6:0]  peak_count,
  input  logic [16:0] period,

  output logic        front_start,
  output logic [6:0]  nco_step,
  output logic        win_start,
  output logic [8:0]  win_blocks,
  output logic        cap_req,
  output logic [23:0] cap_req_start,
  output logic [1:0]  cap_req_seq,
  output logic [2:0]  cap_req_cfo,
  output logic        peaks_clear,
  output logic        results_clear,
  output logic        result_valid,
  output logic [63:0] result_word,
  output logic        results_offer,

  output logic        peak_rd_req,
  output logic [5:0]  peak_rd_index,
  input  logic        peak_rd_valid,
  input  logic [27:0] peak_rd_data,
  input  logic        reg_peak_req,
  input  logic [5:0]  reg_peak_index,
  output logic        reg_peak_valid,

  output logic [6:0]  status,
  output logic [15:0] ignored_count
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    READ_ENTRY,
    FIND_START,
    WAIT_CAPTURE,
    SETTLE,
    OFFER
  } state_t;

  // The offer waits a few cycles, so that a result inserted in the cycle of
  // window_done is in the table first.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t      state;
  logic        accept;
  logic [8:0]  blocks_arg;
  logic [1:0]  settle_count;
  logic        backend_running;
  logic        missed;
  logic [5:0]  entry_index;
  logic [16:0] entry_timing;
  logic        entry_missing;
  logic        start_ahead;
  logic [16:0] result_timing;

  assign accept = seq_valid && !seq_busy && seq_op != 2'd3;
  assign blocks_arg = seq_arg[15:7];
  assign entry_missing = {1'b0, seq_arg[5:0]} >= peak_count;
  assign start_ahead = cap_req_start > sample_count;

  // Peak-list reads, one at a time, the capture's entry first

  logic ctrl_read_wanted;
  logic reg_read_wanted;
  logic read_in_flight;
  logic read_for_regs;
  logic entry_valid;

  // The entry's metric is not needed
  logic unused_metric;

  assign unused_metric = ^peak_rd_data[27:22];
  assign reg_peak_valid = peak_rd_valid && read_for_regs;
  assign entry_valid = peak_rd_valid && !read_for_regs;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_wanted <= 1'b0;
      read_in_flight <= 1'b0;
      read_for_regs <= 1'b0;
      peak_rd_req <= 1'b0;
      peak_rd_index <= '0;
    end else begin
      peak_rd_req <= 1'b0;

      if (reg_peak_req) begin
        reg_read_wanted <= 1'b1;
      end

      if (peak_rd_valid) begin
        read_in_flight <= 1'b0;
      end

      if (!read_in_flight && !peak_rd_req) begin
        if (ctrl_read_wanted) begin
          peak_rd_req <= 1'b1;
          peak_rd_index <= entry_index;
          read_in_flight <= 1'b1;
          read_for_regs <= 1'b0;
        end else if (reg_read_wanted) begin
          peak_rd_req <= 1'b1;
          peak_rd_index <= reg_peak_index;
          read_in_flight <= 1'b1;
          read_for_regs <= 1'b1;
          reg_read_wanted <= 1'b0;
        end
      end
    end
  end

  // Command state machine

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      seq_busy <= 1'b0;
      front_start <= 1'b0;
      win_start <= 1'b0;
      peaks_clear <= 1'b0;
      results_clear <= 1'b0;
      results_offer <= 1'b0;
      cap_req <= 1'b0;
      ctrl_read_wanted <= 1'b0;
      settle_count <= '0;
    end else begin
      front_start <= 1'b0;
      win_start <= 1'b0;
      peaks_clear <= 1'b0;
      results_clear <= 1'b0;
      results_offer <= 1'b0;
      cap_req <= 1'b0;

      if (peak_rd_req && !read_for_regs) begin
        ctrl_read_wanted <= 1'b0;
      end

      case (state)
        IDLE: begin
          settle_count <= '0;
          if (accept) begin
            seq_busy <= 1'b1;
            case (seq_op)
              SEQ_START: begin
                front_start <= 1'b1;
                win_start <= 1'b1;
                peaks_clear <= 1'b1;
                results_clear <= 1'b1;
                state <= SEARCH;
              end
              SEQ_CAPTURE: begin
                ctrl_read_wanted <= !entry_missing;
                state <= entry_missing ? SETTLE : READ_ENTRY;
              end
              SEQ_REPORT: begin
                state <= SETTLE;
              end
              default: begin
                state <= IDLE;
              end
            endcase
          end
        end

        SEARCH: begin
          if (window_done) begin
            state <= SETTLE;
          end
        end

        READ_ENTRY: begin
          if (entry_valid) begin
            state <= FIND_START;
          end
        end

        FIND_START: begin
          if (start_ahead && !cap_busy) begin
            cap_req <= 1'b1;
            state <= WAIT_CAPTURE;
          end else if (!start_ahead && period == 17'd0) begin
            state <= SETTLE;
          end
        end

        WAIT_CAPTURE: begin
          if (backend_done) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == SETTLE_CYCLES) begin
            results_offer <= 1'b1;
            state <= OFFER;
          end
        end

        OFFER: begin
          if (offer_done) begin
            seq_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command and result words
  logic words_clk;

  ssb_clock_gate u_words_gate (
    .clk      (clk),
    .enable   (seq_valid || peak_rd_valid || backend_done || state == FIND_START),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (rst) begin
      nco_step <= '0;
      win_blocks <= 9'd1;
      cap_req_start <= '0;
      cap_req_seq <= '0;
      cap_req_cfo <= '0;
      entry_index <= '0;
      entry_timing <= '0;
      missed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            case (seq_op)
              SEQ_START: begin
                nco_step <= seq_arg[6:0];
                if (blocks_arg == 9'd0) begin
                  win_blocks <= 9'd1;
                end else if (blocks_arg > 9'(WINDOW_BLOCKS_MAX)) begin
                  win_blocks <= 9'(WINDOW_BLOCKS_MAX);
                end else begin
                  win_blocks <= blocks_arg;
                end
              end
              SEQ_CAPTURE: begin
                entry_index <= seq_arg[5:0];
                missed <= entry_missing;
              end
              default: begin
              end
            endcase
          end
        end

        READ_ENTRY: begin
          if (entry_valid) begin
            entry_timing <= peak_rd_data[21:5];
            cap_req_start <= {7'd0, peak_rd_data[21:5]};
            cap_req_seq <= peak_rd_data[4:3];
            cap_req_cfo <= peak_rd_data[2:0];
          end
        end

        // Step by PERIOD until the start lies ahead of the live sample count
        FIND_START: begin
          if (!start_ahead && period == 17'd0) begin
            missed <= 1'b1;
          end else if (!start_ahead) begin
            cap_req_start <= cap_req_start + {7'd0, period};
          end
        end

        default: begin
        end
      endcase
    end
  end

  // A requested capture reports the entry's own timing

  assign result_timing = (state == WAIT_CAPTURE) ? entry_timing : cap_timing;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= backend_done;
    end
  end

  always_ff @(posedge words_clk) begin
    if (rst) begin
      result_word <= '0;
    end else if (backend_done) begin
      result_word <= {sss_metric, nid, ibar, result_timing, cap_cfo, part_id, dmrs_metric, 6'd0};
    end
  end

  // Status and ignored commands

  always_ff @(posedge clk) begin
    if (rst) begin
      backend_running <= 1'b0;
    end else if (cap_done) begin
      backend_running <= 1'b1;
    end else if (backend_done) begin
      backend_running <= 1'b0;
    end
  end

  always_ff @(posedge words_clk) begin
    if (rst) begin
      ignored_count <= '0;
    end else if (seq_valid && seq_busy && ignored_count != 16'hFFFF) begin
      ignored_count <= ignored_count + 16'd1;
    end
  end

  assign status[0] = seq_busy;
  assign status[1] = state == SEARCH;
  assign status[2] = cap_busy;
  assign status[3] = backend_running;
  assign status[4] = state == OFFER;
  assign status[5] = state == READ_ENTRY || state == FIND_START || state == WAIT_CAPTURE;
  assign status[6] = missed;

endmodule
