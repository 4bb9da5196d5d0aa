// PBCH DMRS test of the eight SSB-index hypotheses for the found N_ID.
// We test one hypothesis at a time: the Gold sequence's x2 after the 1600
// discarded steps comes from c_init through a constant jump matrix, x1 there is
// a constant, and both then advance two steps an element. The 144 elements are
// read one a cycle and correlated with adds only. At the end of each symbol
// the sum is copied aside and squared while the next symbol accumulates.
module ssb_dmrs
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   nid,
  input  logic [127:0] grid_word,
  output logic         grid_ce,
  output logic [7:0]   grid_addr,
  output logic         done,
  output logic [2:0]   best_ibar,
  output logic [5:0]   best_metric6,
  output logic [31:0]  cycles
);

  localparam int ACC_WIDTH = 23;
  localparam int METRIC_WIDTH = 48;
  localparam int GOLD_OFFSET = 1600;

  // x1 of TS 38.211, section 5.2.1, at n = 1600
  function automatic logic [30:0] x1_after_offset();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // Row r (bits 31r+30 to 31r) holds the c_init bits whose sum is x2(1600 + r)
  function automatic logic [960:0] x2_jump_matrix();
    logic [30:0] rows [31];
    logic [30:0] feedback;
    logic [960:0] matrix;
    for (int k = 0; k < 31; k++) begin
      rows[k] = 31'd1 << k;
    end
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      feedback = rows[3] ^ rows[2] ^ rows[1] ^ rows[0];
      for (int k = 0; k < 30; k++) begin
        rows[k] = rows[k + 1];
      end
      rows[30] = feedback;
    end
    for (int k = 0; k < 31; k++) begin
      matrix[31 * k +: 31] = rows[k];
    end
    return matrix;
  endfunction

  localparam logic [30:0] X1_START = x1_after_offset();
  localparam logic [960:0] X2_JUMP = x2_jump_matrix();

  // SSB subcarrier k of a quarter is bin (k - 120) mod 256
  function automatic logic [7:0] bin_position(input logic [7:0] subcarrier);
    logic [7:0] bin;
    logic [7:0] position;
    bin = subcarrier - 8'd120;
    for (int b = 0; b < 8; b++) begin
      position[b] = bin[7 - b];
    end
    return position;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    JUMP,
    READ,
    DRAIN
  } state_t;

  state_t state;

  logic        active;
  logic        acc_clk;
  logic [9:0]  nid_q;
  logic [2:0]  hypothesis;
  logic [30:0] c_init;
  logic [7:0]  element;
  logic [7:0]  subcarrier;
  logic [1:0]  quarter;
  logic [7:0]  position;
  logic [1:0]  select1;
  logic [1:0]  select2;
  logic [1:0]  select3;
  logic [4:0]  valid_pipe;
  logic [4:0]  first_pipe;
  logic [5:0]  last_pipe;
  logic [5:0]  end_pipe;
  logic        hypothesis_done;
  logic [31:0] cycle_count;
  logic [3:0]  id_factor;
  logic [10:0] id_product;

  assign position = bin_position(subcarrier);
  assign id_factor = {1'b0, hypothesis} + 4'd1;
  assign id_product = 11'(id_factor) * (11'(nid_q[9:2]) + 11'd1);

  ssb_clock_gate u_acc_gate (
    .clk      (clk),
    .enable   (active),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(acc_clk)
  );

  // Hypothesis sequence and element reads
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      active <= 1'b0;
      nid_q <= '0;
      hypothesis <= '0;
      c_init <= '0;
      element <= '0;
      subcarrier <= '0;
      quarter <= '0;
      grid_ce <= 1'b0;
      grid_addr <= '0;
      select1 <= '0;
      select2 <= '0;
      select3 <= '0;
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      end_pipe <= '0;
      cycle_count <= '0;
      cycles <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      grid_ce <= (state == READ);
      grid_addr <= (state == READ) ? {quarter, position[7:2]} : 8'd0;
      select1 <= position[1:0];
      select2 <= select1;
      select3 <= select2;
      valid_pipe <= {valid_pipe[3:0], state == READ};
      first_pipe <= {first_pipe[3:0], (state == READ) && (element == 8'd0 || element == 8'd60 || element == 8'd84)};
      last_pipe <= {last_pipe[4:0], (state == READ) && (element == 8'd59 || element == 8'd83 || element == 8'd143)};
      end_pipe <= {end_pipe[4:0], (state == READ) && (element == 8'd143)};

      if (state != IDLE) begin
        cycle_count <= cycle_count + 32'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            active <= 1'b1;
            nid_q <= nid;
            hypothesis <= '0;
            cycle_count <= '0;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          c_init <= {9'd0, id_product, 11'd0} + {21'd0, id_factor, 6'd0} + {29'd0, nid_q[1:0]};
          state <= JUMP;
        end

        JUMP: begin
          element <= '0;
          subcarrier <= {6'd0, nid_q[1:0]};
          quarter <= 2'b10;
          state <= READ;
        end

        READ: begin
          element <= element + 8'd1;
          case (element)
            8'd59: begin
              subcarrier <= {6'd0, nid_q[1:0]};
              quarter <= 2'b11;
            end
            8'd71: begin
              subcarrier <= {6'd48, nid_q[1:0]};
            end
            8'd83: begin
              subcarrier <= {6'd0, nid_q[1:0]};
              quarter <= 2'b00;
            end
            default: begin
              subcarrier <= subcarrier + 8'd4;
            end
          endcase
          if (element == 8'd143) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (hypothesis_done) begin
            if (hypothesis == 3'd7) begin
              active <= 1'b0;
              done <= 1'b1;
              cycles <= cycle_count + 32'd1;
              state <= IDLE;
            end else begin
              hypothesis <= hypothesis + 3'd1;
              state <= PREPARE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Element, Gold bits, correlation terms and symbol sums
  logic signed [15:0]          sample_re;
  logic signed [15:0]          sample_im;
  logic [30:0]                 x1_state;
  logic [30:0]                 x2_state;
  logic                        c_even;
  logic                        c_odd;
  logic signed [17:0]          real_part;
  logic signed [17:0]          imag_part;
  logic signed [17:0]          term_re;
  logic signed [17:0]          term_im;
  logic signed [ACC_WIDTH-1:0] sum_re;
  logic signed [ACC_WIDTH-1:0] sum_im;
  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;
  logic signed [ACC_WIDTH-1:0] hold_re;
  logic signed [ACC_WIDTH-1:0] hold_im;
  logic [30:0]                 x2_jumped;

  assign c_even = x1_state[0] ^ x2_state[0];
  assign c_odd = x1_state[1] ^ x2_state[1];

  // Y conj(r) up to the 1/sqrt(2): (Yr s0 + Yi s1) + j (Yi s0 - Yr s1)
  assign real_part = (c_even ? -18'(sample_re) : 18'(sample_re)) + (c_odd ? -18'(sample_im) : 18'(sample_im));
  assign imag_part = (c_even ? -18'(sample_im) : 18'(sample_im)) + (c_odd ? 18'(sample_re) : -18'(sample_re));

  assign base_re = first_pipe[4] ? '0 : sum_re;
  assign base_im = first_pipe[4] ? '0 : sum_im;

  always_comb begin
    for (int r = 0; r < 31; r++) begin
      x2_jumped[r] = ^(X2_JUMP[31 * r +: 31] & c_init);
    end
  end

  always_ff @(posedge acc_clk) begin
    if (rst) begin
      sample_re <= '0;
      sample_im <= '0;
      x1_state <= '0;
      x2_state <= '0;
      term_re <= '0;
      term_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
      hold_re <= '0;
      hold_im <= '0;
    end else begin
      if (state == JUMP) begin
        x1_state <= X1_START;
        x2_state <= x2_jumped;
      end else if (valid_pipe[3]) begin
        x1_state <= {x1_state[4] ^ x1_state[1], x1_state[3] ^ x1_state[0], x1_state[30:2]};
        x2_state <= {x2_state[4] ^ x2_state[3] ^ x2_state[2] ^ x2_state[1],
                     x2_state[3] ^ x2_state[2] ^ x2_state[1] ^ x2_state[0], x2_state[30:2]};
      end

      if (valid_pipe[2]) begin
        sample_re <= grid_word[32 * select3 + 16 +: 16];
        sample_im <= grid_word[32 * select3 +: 16];
      end

      term_re <= real_part;
      term_im <= imag_part;

      if (valid_pipe[4]) begin
        sum_re <= base_re + ACC_WIDTH'(term_re);
        sum_im <= base_im + ACC_WIDTH'(term_im);
      end

      if (last_pipe[5]) begin
        hold_re <= sum_re;
        hold_im <= sum_im;
      end
    end
  end

  // Squares of the symbol sums, metric and first maximum
  logic [1:0]              square_step;
  logic                    square_last;
  logic signed [ACC_WIDTH-1:0] operand;
  logic [ACC_WIDTH-1:0]    magnitude;
  logic [21:0]             product_high;
  logic [22:0]             product_cross;
  logic [23:0]             product_low;
  logic [45:0]             square;
  logic [METRIC_WIDTH-1:0] metric;
  logic [METRIC_WIDTH-1:0] best_metric;
  logic [2:0]              mult_valid;
  logic [3:0]              mult_last;

  assign operand = square_step[1] ? hold_im : hold_re;

  always_ff @(posedge acc_clk) begin
    if (rst) begin
      square_step <= '0;
      square_last <= 1'b0;
      magnitude <= '0;
      product_high <= '0;
      product_cross <= '0;
      product_low <= '0;
      square <= '0;
      metric <= '0;
      mult_valid <= '0;
      mult_last <= '0;
    end else begin
      // square_step: 01 takes re, 10 takes im
      if (last_pipe[5]) begin
        square_step <= 2'b01;
        square_last <= end_pipe[5];
      end else begin
        square_step <= {square_step[0], 1'b0};
      end

      magnitude <= operand[ACC_WIDTH-1] ? ACC_WIDTH'(-operand) : ACC_WIDTH'(operand);
      mult_valid <= {mult_valid[1:0], |square_step};
      mult_last <= {mult_last[2:0], square_step[1] & square_last};

      product_high <= 22'(magnitude[22:12]) * 22'(magnitude[22:12]);
      product_cross <= 23'(magnitude[22:12]) * 23'(magnitude[11:0]);
      product_low <= 24'(magnitude[11:0]) * 24'(magnitude[11:0]);

      square <= {product_high, 24'd0} + {10'd0, product_cross, 13'd0} + {22'd0, product_low};

      if (state == PREPARE) begin
        metric <= '0;
      end else if (mult_valid[2]) begin
        metric <= metric + METRIC_WIDTH'(square);
      end
    end
  end

  assign hypothesis_done = mult_last[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      best_metric <= '0;
      best_ibar <= '0;
      best_metric6 <= '0;
    end else begin
      if (state == IDLE && start) begin
        best_metric <= '0;
        best_ibar <= '0;
      end else if (hypothesis_done && metric > best_metric) begin
        best_metric <= metric;
        best_ibar <= hypothesis;
      end
      if (hypothesis_done && hypothesis == 3'd7) begin
        if (metric > best_metric) begin
          best_metric6 <= log_metric6(metric[47:16]);
        end else begin
          best_metric6 <= log_metric6(best_metric[47:16]);
        end
      end
    end
  end

endmodule
