// SSS search over the 1008 cell identities, SSS_LANES identities a round.
// The grid is read one element a cycle with no break between rounds, and the
// element reaches all lanes through a broadcast register. The lanes of a round
// share m0 and take consecutive m1, so one x0 register and one window of x1 give
// every sign, and both restart from small constant tables at each round. The
// finished accumulators are copied aside and squared one at a time by a shared
// multiplier during the next round, keeping the first maximum.
module ssb_sss
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] grid_word,
  output logic         grid_ce,
  output logic [7:0]   grid_addr,
  output logic         done,
  output logic [9:0]   best_nid,
  output logic [45:0]  best_power,
  output logic [31:0]  cycles
);

  localparam int LANES = SSS_LANES;
  localparam int ROUNDS = 1008 / LANES;
  localparam int ACC_WIDTH = 23;
  localparam int POWER_WIDTH = 46;
  localparam int SQUARES = 2 * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SQUARE_BITS = $clog2(SQUARES);
  localparam logic [6:0] M1_STEP = 7'(LANES);

  // SSS lane counts must divide 112 so that a round never spans two m0 values
  if ((112 % LANES) != 0 || LANES < 8) begin : g_bad_lanes
    $error("SSS_LANES must divide 112 and be at least 8");
  end

  // m-sequences of TS 38.211, section 7.4.2.3, with bit 127 = x(0) so that
  // every 7-bit index is in range
  function automatic logic [127:0] m_sequence(input logic is_x1);
    logic [127:0] sequence_bits;
    sequence_bits = 128'd1;
    for (int i = 0; i < 121; i++) begin
      if (is_x1) begin
        sequence_bits[i + 7] = sequence_bits[i + 1] ^ sequence_bits[i];
      end else begin
        sequence_bits[i + 7] = sequence_bits[i + 4] ^ sequence_bits[i];
      end
    end
    return sequence_bits;
  endfunction

  localparam logic [127:0] X0 = m_sequence(1'b0);
  localparam logic [127:0] X1 = m_sequence(1'b1);

  // Element n is bin (n - 64) mod 256 of quarter 3
  function automatic logic [9:0] element_location(input logic [6:0] element);
    logic [7:0] bin;
    logic [7:0] position;
    bin = {1'b0, element} - 8'd64;
    for (int b = 0; b < 8; b++) begin
      position[b] = bin[7 - b];
    end
    return {2'b11, position};
  endfunction

  // Round parameters: N_ID2, g and the first m1 of the round
  typedef struct packed {
    logic [1:0] nid2;
    logic [1:0] group;
    logic [6:0] m1;
  } round_t;

  function automatic round_t next_round(input round_t round);
    round_t result;
    result = round;
    if (round.m1 == 7'd112 - M1_STEP) begin
      result.m1 = 7'd0;
      if (round.group == 2'd2) begin
        result.group = 2'd0;
        result.nid2 = round.nid2 + 2'd1;
      end else begin
        result.group = round.group + 2'd1;
      end
    end else begin
      result.m1 = round.m1 + M1_STEP;
    end
    return result;
  endfunction

  logic active;
  logic lane_clk;

  ssb_clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (active),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // Read issue
  logic       issuing;
  logic [6:0] element;
  logic [6:0] round_count;
  logic [9:0] location;
  logic [1:0] select1;
  logic [1:0] select2;
  logic [1:0] select3;
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [4:0] last_pipe;
  logic [4:0] final_pipe;
  logic       restart;

  assign location = element_location(element);
  assign restart = issuing && (element == 7'd0) && (round_count == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      round_count <= '0;
      grid_ce <= 1'b0;
      grid_addr <= '0;
      select1 <= '0;
      select2 <= '0;
      select3 <= '0;
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      final_pipe <= '0;
    end else begin
      if (start && !active) begin
        active <= 1'b1;
        issuing <= 1'b1;
        element <= '0;
        round_count <= '0;
      end else if (done) begin
        active <= 1'b0;
      end

      if (issuing) begin
        if (element == 7'd126) begin
          element <= '0;
          round_count <= round_count + 7'd1;
          if (round_count == 7'(ROUNDS - 1)) begin
            issuing <= 1'b0;
          end
        end else begin
          element <= element + 7'd1;
        end
      end

      grid_ce <= issuing;
      grid_addr <= issuing ? location[9:2] : 8'd0;
      select1 <= location[1:0];
      select2 <= select1;
      select3 <= select2;
      valid_pipe <= {valid_pipe[2:0], issuing};
      first_pipe <= {first_pipe[2:0], issuing && (element == 7'd0)};
      last_pipe <= {last_pipe[3:0], issuing && (element == 7'd126)};
      final_pipe <= {final_pipe[3:0], issuing && (element == 7'd126) && (round_count == 7'(ROUNDS - 1))};
    end
  end

  // Broadcast register and sign generators
  logic signed [15:0] broadcast_re;
  logic signed [15:0] broadcast_im;
  logic [6:0]         x0_state;
  logic [LANES-1:0]   x1_window;
  logic [6:0]         x0_start;
  logic [LANES-1:0]   x1_start;
  round_t             load_round;
  round_t             hold_round;
  logic [6:0]         load_m0;

  assign load_m0 = 7'd15 * 7'(load_round.group) + 7'd5 * 7'(load_round.nid2);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      broadcast_re <= '0;
      broadcast_im <= '0;
      x0_state <= '0;
      x1_window <= '0;
      x0_start <= '0;
      x1_start <= '0;
      load_round <= '0;
    end else begin
      // Start states of the round to be loaded next
      x0_start <= 7'(X0 >> load_m0);
      x1_start <= LANES'(X1 >> load_round.m1);

      if (valid_pipe[2]) begin
        broadcast_re <= grid_word[32 * select3 + 16 +: 16];
        broadcast_im <= grid_word[32 * select3 +: 16];
        if (first_pipe[2]) begin
          x0_state <= x0_start;
          x1_window <= x1_start;
          load_round <= next_round(load_round);
        end else begin
          x0_state <= {x0_state[4] ^ x0_state[0], x0_state[6:1]};
          x1_window <= {x1_window[LANES - 6] ^ x1_window[LANES - 7], x1_window[LANES-1:1]};
        end
      end

      if (restart) begin
        load_round <= '0;
      end
    end
  end

  // Lanes
  logic signed [ACC_WIDTH-1:0] acc_re [LANES];
  logic signed [ACC_WIDTH-1:0] acc_im [LANES];
  logic signed [ACC_WIDTH-1:0] hold_re [LANES];
  logic signed [ACC_WIDTH-1:0] hold_im [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ssb_sss_lane #(
      .ACC_WIDTH(ACC_WIDTH)
    ) u_lane (
      .clk      (lane_clk),
      .rst      (rst),
      .enable   (valid_pipe[3]),
      .first    (first_pipe[3]),
      .negate   (x0_state[0] ^ x1_window[j]),
      .sample_re(broadcast_re),
      .sample_im(broadcast_im),
      .acc_re   (acc_re[j]),
      .acc_im   (acc_im[j])
    );
  end

  // Hold registers, loaded in the cycle after a round's last element
  logic                   squaring;
  logic [SQUARE_BITS-1:0] square_index;
  logic                   square_final;
  round_t                 square_round;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int j = 0; j < LANES; j++) begin
        hold_re[j] <= '0;
        hold_im[j] <= '0;
      end
      hold_round <= '0;
      square_round <= '0;
      squaring <= 1'b0;
      square_index <= '0;
      square_final <= 1'b0;
    end else begin
      if (last_pipe[4]) begin
        for (int j = 0; j < LANES; j++) begin
          hold_re[j] <= acc_re[j];
          hold_im[j] <= acc_im[j];
        end
        square_round <= hold_round;
        hold_round <= next_round(hold_round);
        squaring <= 1'b1;
        square_index <= '0;
        square_final <= final_pipe[4];
      end else if (squaring) begin
        if (square_index == SQUARE_BITS'(SQUARES - 1)) begin
          squaring <= 1'b0;
        end
        square_index <= square_index + 1'b1;
      end

      if (restart) begin
        hold_round <= '0;
      end
    end
  end

  // Shared squarer: magnitude, partial products, square, sum of re and im
  logic [LANE_BITS-1:0]   square_lane;
  logic                   square_part;
  logic signed [ACC_WIDTH-1:0] operand;
  logic [ACC_WIDTH-1:0]   magnitude;
  logic [21:0]            product_high;
  logic [22:0]            product_cross;
  logic [23:0]            product_low;
  logic [POWER_WIDTH-1:0] square;
  logic [POWER_WIDTH-1:0] square_re;
  logic [POWER_WIDTH-1:0] power;
  logic [9:0]             lane_nid1;
  logic [9:0]             power_nid;
  logic [1:0]             square_nid2;
  logic [3:0]             mult_valid;
  logic [3:0]             mult_part;
  logic [3:0]             mult_final;
  logic [LANE_BITS-1:0]   lane1;
  logic [LANE_BITS-1:0]   lane2;

  assign square_lane = LANE_BITS'(square_index >> 1);
  assign square_part = square_index[0];
  assign operand = square_part ? hold_im[square_lane] : hold_re[square_lane];

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      magnitude <= '0;
      product_high <= '0;
      product_cross <= '0;
      product_low <= '0;
      square <= '0;
      square_re <= '0;
      power <= '0;
      lane_nid1 <= '0;
      power_nid <= '0;
      square_nid2 <= '0;
      mult_valid <= '0;
      mult_part <= '0;
      mult_final <= '0;
      lane1 <= '0;
      lane2 <= '0;
    end else begin
      magnitude <= operand[ACC_WIDTH-1] ? ACC_WIDTH'(-operand) : ACC_WIDTH'(operand);
      lane1 <= square_lane;
      mult_valid <= {mult_valid[2:0], squaring};
      mult_part <= {mult_part[2:0], square_part};
      mult_final <= {mult_final[2:0], squaring && square_final && (square_index == SQUARE_BITS'(SQUARES - 1))};

      product_high <= 22'(magnitude[22:12]) * 22'(magnitude[22:12]);
      product_cross <= 23'(magnitude[22:12]) * 23'(magnitude[11:0]);
      product_low <= 24'(magnitude[11:0]) * 24'(magnitude[11:0]);
      lane2 <= lane1;

      square <= {product_high, 24'd0} + {10'd0, product_cross, 13'd0} + {22'd0, product_low};
      lane_nid1 <= 10'd112 * 10'(square_round.group) + 10'(square_round.m1) + 10'(lane2);
      square_nid2 <= square_round.nid2;

      if (mult_valid[2]) begin
        if (!mult_part[2]) begin
          square_re <= square;
        end
        power <= square_re + square;
        power_nid <= 10'(lane_nid1 * 2) + lane_nid1 + 10'(square_nid2);
      end
    end
  end

  // First maximum in search order
  logic power_ready;
  logic power_final;
  logic counting;
  logic [31:0] cycle_count;

  assign power_ready = mult_valid[3] & mult_part[3];
  assign power_final = mult_final[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      best_nid <= '0;
      best_power <= '0;
      done <= 1'b0;
      cycles <= '0;
      counting <= 1'b0;
      cycle_count <= '0;
    end else begin
      done <= power_final;
      if (start && !active) begin
        best_nid <= '0;
        best_power <= '0;
        counting <= 1'b0;
        cycle_count <= '0;
      end else begin
        if (power_ready && (power > best_power)) begin
          best_power <= power;
          best_nid <= power_nid;
        end
        if (grid_ce) begin
          counting <= 1'b1;
        end
        if (grid_ce || counting) begin
          cycle_count <= cycle_count + 32'd1;
        end
        if (power_final) begin
          counting <= 1'b0;
          cycles <= cycle_count + 32'd1;
        end
      end
    end
  end

endmodule
