// PSS search and SSB capture of the partition. The input ring writes every fourth decimated
// sample into the grid's lower half, and each PSS block runs one spectrum and fifteen correlations
// on the FFT engine with a peak test behind it. A strong enough block candidate, or a request,
// starts a capture of SSB symbols 1 to 3 into grid quarters, after which the backend owns the grid
// and the ring stays stopped until it is done.
module ssb_search
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic [31:0]  dec_data,

  input  logic         win_start,
  input  logic [8:0]   win_blocks,
  input  logic [31:0]  peak_threshold,
  input  logic [31:0]  capture_threshold,

  input  logic         cap_req,
  input  logic [23:0]  cap_req_start,
  input  logic [1:0]   cap_req_seq,
  input  logic [2:0]   cap_req_cfo,

  input  logic         backend_done,
  input  logic         be_grid_ce,
  input  logic [7:0]   be_grid_addr,

  output logic [23:0]  sample_count,
  output logic         peak_valid,
  output logic [27:0]  peak_entry,
  output logic         cap_busy,
  output logic         cap_done,
  output logic [23:0]  cap_timing,
  output logic [1:0]   cap_seq,
  output logic [2:0]   cap_cfo,
  output logic         window_done,
  output logic [31:0]  pss_cycles,
  output logic [15:0]  blocks_count,
  output logic [15:0]  captures_count,

  output logic         bank_a_ce,
  output logic         bank_a_we,
  output logic [7:0]   bank_a_addr,
  output logic [63:0]  bank_a_wdata,
  input  logic [63:0]  bank_a_rdata,

  output logic         bank_b_ce,
  output logic         bank_b_we,
  output logic [7:0]   bank_b_addr,
  output logic [63:0]  bank_b_wdata,
  input  logic [63:0]  bank_b_rdata,

  output logic         grid_ce,
  output logic         grid_we,
  output logic [7:0]   grid_addr,
  output logic [127:0] grid_wdata,
  input  logic [127:0] grid_rdata
);


  localparam logic [1:0] KIND_SPECTRUM = 2'd0;
  localparam logic [1:0] KIND_CORRELATION = 2'd1;
  localparam logic [1:0] KIND_CAPTURE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    SPECTRUM,
    CORRELATION,
    SYMBOL_WAIT,
    SYMBOL_RUN,
    BACKEND
  } state_t;

  state_t state;

  // Decimated sample counter
  logic count_clk;

  ssb_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (dec_valid | win_start),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || win_start) begin
      sample_count <= '0;
    end else if (dec_valid) begin
      sample_count <= sample_count + 24'd1;
    end
  end

  // Input ring
  logic         ring_stop;
  logic         ring_grant;
  logic         ring_pending;
  logic [6:0]   ring_addr;
  logic [127:0] ring_data;
  logic [23:0]  ring_fill;
  logic [23:0]  restart_sample;

  ssb_ring_writer u_ring_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .restart       (win_start),
    .stop          (ring_stop),
    .sample_valid  (dec_valid && !win_start),
    .sample_data   (dec_data),
    .sample_index  (sample_count),
    .grant         (ring_grant),
    .pending       (ring_pending),
    .write_addr    (ring_addr),
    .write_data    (ring_data),
    .ring_fill     (ring_fill),
    .restart_sample(restart_sample)
  );

  // FFT engine
  logic         job_start;
  logic [1:0]   job_kind;
  logic [8:0]   job_base;
  logic [1:0]   job_seq;
  logic [2:0]   job_cfo;
  logic [8:0]   job_phase;
  logic [7:0]   job_quarter;
  logic         job_done;
  logic         load_done;
  logic         z_valid;
  logic [7:0]   z_index;
  logic [31:0]  z_data;
  logic         z_moving;
  logic         eng_grid_ce;
  logic         eng_grid_we;
  logic [7:0]   eng_grid_addr;
  logic [127:0] eng_grid_wdata;

  ssb_fft_engine u_fft_engine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .job_abort     (win_start),
    .job_start     (job_start),
    .job_kind      (job_kind),
    .job_base      (job_base),
    .job_seq       (job_seq),
    .job_cfo       (job_cfo),
    .job_phase     (job_phase),
    .job_quarter   (job_quarter),
    .job_done      (job_done),
    .load_done     (load_done),
    .z_valid       (z_valid),
    .z_index       (z_index),
    .z_data        (z_data),
    .z_moving      (z_moving),
    .grid_yield    (ring_pending),
    .eng_grid_ce   (eng_grid_ce),
    .eng_grid_we   (eng_grid_we),
    .eng_grid_addr (eng_grid_addr),
    .eng_grid_wdata(eng_grid_wdata),
    .grid_rdata    (grid_rdata),
    .bank_a_ce     (bank_a_ce),
    .bank_a_we     (bank_a_we),
    .bank_a_addr   (bank_a_addr),
    .bank_a_wdata  (bank_a_wdata),
    .bank_a_rdata  (bank_a_rdata),
    .bank_b_ce     (bank_b_ce),
    .bank_b_we     (bank_b_we),
    .bank_b_addr   (bank_b_addr),
    .bank_b_wdata  (bank_b_wdata),
    .bank_b_rdata  (bank_b_rdata)
  );

  // Peak test
  logic        block_start;
  logic        test_start;
  logic [8:0]  block_index;
  logic [1:0]  test_seq;
  logic [2:0]  test_cfo;
  logic        test_done;
  logic [31:0] candidate_mag2;
  logic [7:0]  candidate_lag;
  logic [1:0]  candidate_seq;
  logic [2:0]  candidate_cfo;

  ssb_pss_peak u_pss_peak (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .block_start   (block_start),
    .test_start    (test_start),
    .block_index   (block_index),
    .test_seq      (test_seq),
    .test_cfo      (test_cfo),
    .peak_threshold(peak_threshold),
    .z_valid       (z_valid),
    .z_index       (z_index),
    .z_data        (z_data),
    .z_moving      (z_moving),
    .test_done     (test_done),
    .peak_valid    (peak_valid),
    .peak_entry    (peak_entry),
    .candidate_mag2(candidate_mag2),
    .candidate_lag (candidate_lag),
    .candidate_seq (candidate_seq),
    .candidate_cfo (candidate_cfo)
  );

  // Grid port: the backend while it owns the grid, else the engine, else a ring write
  logic backend_owns;

  assign backend_owns = (state == BACKEND);
  assign ring_grant = ring_pending && !eng_grid_ce && !backend_owns;
  assign grid_ce = backend_owns ? be_grid_ce : (eng_grid_ce || ring_grant);
  assign grid_we = !backend_owns && (eng_grid_we || ring_grant);
  assign grid_addr = backend_owns ? be_grid_addr : (eng_grid_ce ? eng_grid_addr : {1'b0, ring_addr});
  assign grid_wdata = eng_grid_we ? eng_grid_wdata : ring_data;

  // Block and capture sequencing
  logic        window_active;
  logic        capture_inhibit;
  logic [8:0]  window_blocks;
  logic [8:0]  next_block;
  logic [23:0] next_block_start;
  logic        last_test;
  logic        capture_decision;
  logic [23:0] capture_start;
  logic [1:0]  capture_seq;
  logic [2:0]  capture_cfo;
  logic [1:0]  symbol;
  logic [23:0] symbol_start;
  logic [8:0]  symbol_phase;
  logic [31:0] block_cycles;

  assign next_block_start = {7'd0, next_block, 8'd0};
  assign last_test = (test_seq == 2'd2) && (test_cfo == 3'd2);
  assign capture_decision = !capture_inhibit && (candidate_mag2 >= capture_threshold);

  // CFO phase at the first sample of symbol k, c * 274k mod 512
  always_comb begin
    logic [8:0] symbol_offset;
    case (symbol)
      2'd1: symbol_offset = 9'd274;
      2'd2: symbol_offset = 9'd36;
      default: symbol_offset = 9'd310;
    endcase
    case (capture_cfo)
      3'd1: symbol_phase = symbol_offset;
      3'd2: symbol_phase = {symbol_offset[7:0], 1'b0};
      3'd7: symbol_phase = 9'd0 - symbol_offset;
      3'd6: symbol_phase = 9'd0 - {symbol_offset[7:0], 1'b0};
      default: symbol_phase = 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      window_active <= 1'b0;
      capture_inhibit <= 1'b1;
      next_block <= '0;
      block_index <= '0;
      test_seq <= '0;
      test_cfo <= '0;
      block_start <= 1'b0;
      test_start <= 1'b0;
      job_start <= 1'b0;
      job_kind <= '0;
      job_base <= '0;
      job_seq <= '0;
      job_cfo <= '0;
      job_phase <= '0;
      job_quarter <= '0;
      ring_stop <= 1'b0;
      block_cycles <= '0;
      cap_done <= 1'b0;
      window_done <= 1'b0;
    end else if (win_start) begin
      state <= IDLE;
      window_active <= 1'b1;
      capture_inhibit <= 1'b0;
      next_block <= '0;
      block_start <= 1'b0;
      test_start <= 1'b0;
      job_start <= 1'b0;
      ring_stop <= 1'b0;
      cap_done <= 1'b0;
      window_done <= 1'b0;
    end else begin
      block_start <= 1'b0;
      test_start <= 1'b0;
      job_start <= 1'b0;
      cap_done <= 1'b0;
      window_done <= 1'b0;
      if (state == SPECTRUM || state == CORRELATION) begin
        block_cycles <= block_cycles + 32'd1;
      end

      case (state)
        IDLE: begin
          if (cap_req) begin
            state <= SYMBOL_WAIT;
          end else if (window_active) begin
            if (next_block >= window_blocks) begin
              window_active <= 1'b0;
              capture_inhibit <= 1'b1;
              window_done <= 1'b1;
            end else if (next_block_start < restart_sample) begin
              next_block <= next_block + 9'd1;
            end else if (ring_fill >= next_block_start + 24'd512) begin
              block_index <= next_block;
              block_start <= 1'b1;
              block_cycles <= 32'd1;
              job_start <= 1'b1;
              job_kind <= KIND_SPECTRUM;
              job_base <= {next_block[0], 8'd0};
              state <= SPECTRUM;
            end
          end
        end

        SPECTRUM: begin
          if (job_done) begin
            test_seq <= 2'd0;
            test_cfo <= 3'd6;
            test_start <= 1'b1;
            job_start <= 1'b1;
            job_kind <= KIND_CORRELATION;
            job_seq <= 2'd0;
            job_cfo <= 3'd6;
            state <= CORRELATION;
          end
        end

        CORRELATION: begin
          if (test_done) begin
            if (last_test) begin
              next_block <= block_index + 9'd1;
              if (capture_decision) begin
                state <= SYMBOL_WAIT;
              end else begin
                state <= IDLE;
              end
            end else begin
              if (test_cfo == 3'd2) begin
                test_seq <= test_seq + 2'd1;
                test_cfo <= 3'd6;
                job_seq <= test_seq + 2'd1;
                job_cfo <= 3'd6;
              end else begin
                test_cfo <= test_cfo + 3'd1;
                job_seq <= test_seq;
                job_cfo <= test_cfo + 3'd1;
              end
              test_start <= 1'b1;
              job_start <= 1'b1;
              job_kind <= KIND_CORRELATION;
            end
          end
        end

        // A symbol is transformed once its last sample is in the ring
        SYMBOL_WAIT: begin
          if (ring_fill > symbol_start + 24'd255) begin
            job_start <= 1'b1;
            job_kind <= KIND_CAPTURE;
            job_base <= symbol_start[8:0];
            job_cfo <= capture_cfo;
            job_phase <= symbol_phase;
            case (symbol)
              2'd1: job_quarter <= 8'd128;
              2'd2: job_quarter <= 8'd192;
              default: job_quarter <= 8'd0;
            endcase
            state <= SYMBOL_RUN;
          end
        end

        // Symbol 3's bins go over the ring, so the ring stops once that symbol is loaded
        SYMBOL_RUN: begin
          if (load_done && (symbol == 2'd3)) begin
            ring_stop <= 1'b1;
          end
          if (job_done) begin
            if (symbol == 2'd3) begin
              cap_done <= 1'b1;
              state <= BACKEND;
            end else begin
              state <= SYMBOL_WAIT;
            end
          end
        end

        BACKEND: begin
          if (backend_done) begin
            ring_stop <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Block and capture records
  logic record_clk;

  ssb_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (win_start | cap_req | test_done | job_done),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      window_blocks <= 9'd1;
      capture_start <= '0;
      capture_seq <= '0;
      capture_cfo <= '0;
      symbol <= 2'd1;
      symbol_start <= '0;
      pss_cycles <= '0;
      blocks_count <= '0;
      captures_count <= '0;
      cap_busy <= 1'b0;
      cap_timing <= '0;
      cap_seq <= '0;
      cap_cfo <= '0;
    end else if (win_start) begin
      if (win_blocks == 9'd0) begin
        window_blocks <= 9'd1;
      end else if (win_blocks > 9'(WINDOW_BLOCKS_MAX)) begin
        window_blocks <= 9'(WINDOW_BLOCKS_MAX);
      end else begin
        window_blocks <= win_blocks;
      end
      blocks_count <= '0;
      captures_count <= '0;
      cap_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cap_req) begin
            capture_start <= cap_req_start;
            capture_seq <= cap_req_seq;
            capture_cfo <= cap_req_cfo;
            captures_count <= captures_count + 16'd1;
            cap_busy <= 1'b1;
            symbol <= 2'd1;
            symbol_start <= cap_req_start + 24'd274;
          end
        end

        CORRELATION: begin
          if (test_done && last_test) begin
            pss_cycles <= block_cycles;
            blocks_count <= blocks_count + 16'd1;
            if (capture_decision) begin
              capture_start <= {7'd0, block_index, candidate_lag};
              capture_seq <= candidate_seq;
              capture_cfo <= candidate_cfo;
              captures_count <= captures_count + 16'd1;
              cap_busy <= 1'b1;
              symbol <= 2'd1;
              symbol_start <= {7'd0, block_index, candidate_lag} + 24'd274;
            end
          end
        end

        SYMBOL_RUN: begin
          if (job_done) begin
            if (symbol == 2'd3) begin
              cap_busy <= 1'b0;
              cap_timing <= capture_start;
              cap_seq <= capture_seq;
              cap_cfo <= capture_cfo;
            end else begin
              symbol <= symbol + 2'd1;
              symbol_start <= symbol_start + 24'd274;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
