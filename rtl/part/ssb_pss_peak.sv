// Peak test of one correlation: the largest mag2 over the 256 lags (first on a tie), a peak-list
// offer when it reaches the threshold, and the block's capture candidate over its fifteen tests.
module ssb_pss_peak
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         block_start,
  input  logic         test_start,
  input  logic [8:0]   block_index,
  input  logic [1:0]   test_seq,
  input  logic [2:0]   test_cfo,
  input  logic [31:0]  peak_threshold,

  input  logic         z_valid,
  input  logic [7:0]   z_index,
  input  logic [31:0]  z_data,
  input  logic         z_moving,

  output logic         test_done,
  output logic         peak_valid,
  output logic [27:0]  peak_entry,
  output logic [31:0]  candidate_mag2,
  output logic [7:0]   candidate_lag,
  output logic [1:0]   candidate_seq,
  output logic [2:0]   candidate_cfo
);

  // Squares split on the low byte to keep each stage short
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;

  assign z_re = z_data[31:16];
  assign z_im = z_data[15:0];
  assign re_high = z_re[15:8];
  assign re_low = {1'b0, z_re[7:0]};
  assign im_high = z_im[15:8];
  assign im_low = {1'b0, z_im[7:0]};

  logic               square_valid;
  logic [7:0]         square_index;
  logic signed [23:0] re_square_high;
  logic signed [24:0] re_square_low;
  logic signed [23:0] im_square_high;
  logic signed [24:0] im_square_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_index <= '0;
    end else begin
      square_valid <= z_valid;
      square_index <= z_index;
    end
  end

  // The squares and mag2 follow z_data in every cycle, not only while z_valid
  // is high, so their gates open one and two cycles after each cycle in which
  // the engine's datapath is clocked.
  logic square_load;
  logic mag_load;
  logic square_clk;
  logic mag_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_load <= 1'b0;
      mag_load <= 1'b0;
    end else begin
      square_load <= z_moving;
      mag_load <= square_load;
    end
  end

  ssb_clock_gate u_square_gate (
    .clk      (clk),
    .enable   (square_load),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(square_clk)
  );

  ssb_clock_gate u_mag_gate (
    .clk      (clk),
    .enable   (mag_load),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(mag_clk)
  );

  always_ff @(posedge square_clk) begin
    if (rst) begin
      re_square_high <= '0;
      re_square_low <= '0;
      im_square_high <= '0;
      im_square_low <= '0;
    end else begin
      re_square_high <= z_re * re_high;
      re_square_low <= z_re * re_low;
      im_square_high <= z_im * im_high;
      im_square_low <= z_im * im_low;
    end
  end

  // Magnitude
  logic               mag_valid;
  logic [7:0]         mag_index;
  logic [31:0]        mag2;
  logic [31:0]        mag_sum;

  // Partial products may be negative, but the sum is exact modulo 2^32 and below 2^31 + 1
  assign mag_sum = (32'(re_square_high) << 8) + 32'(re_square_low) + (32'(im_square_high) << 8) + 32'(im_square_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_index <= '0;
    end else begin
      mag_valid <= square_valid;
      mag_index <= square_index;
    end
  end

  always_ff @(posedge mag_clk) begin
    if (rst) begin
      mag2 <= '0;
    end else begin
      mag2 <= mag_sum;
    end
  end

  // Running maximum
  logic [31:0] best_mag2;
  logic [7:0]  best_lag;
  logic        finishing;

  always_ff @(posedge clk) begin
    if (rst || test_start) begin
      finishing <= 1'b0;
    end else begin
      finishing <= mag_valid && (mag_index == 8'd255);
    end
  end

  // Result clock, for the maximum, the peak entry and the candidate
  logic result_clk;

  ssb_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (mag_valid | finishing | test_start | block_start),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || test_start) begin
      best_mag2 <= '0;
      best_lag <= '0;
    end else if (mag_valid && (mag2 > best_mag2)) begin
      best_mag2 <= mag2;
      best_lag <= mag_index;
    end
  end

  // Peak offer and block candidate
  logic candidate_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_done <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      test_done <= finishing;
      peak_valid <= finishing && (best_mag2 >= peak_threshold);
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      peak_entry <= '0;
      candidate_empty <= 1'b1;
      candidate_mag2 <= '0;
      candidate_lag <= '0;
      candidate_seq <= '0;
      candidate_cfo <= '0;
    end else begin
      if (finishing) begin
        peak_entry <= {log_metric6(best_mag2), block_index, best_lag, test_seq, test_cfo};
      end
      if (block_start) begin
        candidate_empty <= 1'b1;
      end else if (finishing && (candidate_empty || (best_mag2 > candidate_mag2))) begin
        candidate_empty <= 1'b0;
        candidate_mag2 <= best_mag2;
        candidate_lag <= best_lag;
        candidate_seq <= test_seq;
        candidate_cfo <= test_cfo;
      end
    end
  end

endmodule
