// Constant-geometry radix-2 FFT engine working in the two ping-pong banks.
// A job is a load pass from the grid into bank A followed by the stages of one
// transform: a 512-point forward transform of a ring window (spectrum), a
// template product and 512-point inverse transform (correlation), or a
// CFO-corrected 256-point forward transform of one SSB symbol (capture).
// Every pass issues one item a cycle into a single pipeline, so we wait for the
// pipeline to drain between passes because the next stage reads the words the
// previous one wrote.
module ssb_fft_engine
  import ssb_pkg::*;
  import ssb_rom_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_abort,

  input  logic         job_start,
  input  logic [1:0]   job_kind,
  input  logic [8:0]   job_base,
  input  logic [1:0]   job_seq,
  input  logic [2:0]   job_cfo,
  input  logic [8:0]   job_phase,
  input  logic [7:0]   job_quarter,
  output logic         job_done,
  output logic         load_done,

  output logic         z_valid,
  output logic [7:0]   z_index,
  output logic [31:0]  z_data,
  output logic         z_moving,

  input  logic         grid_yield,
  output logic         eng_grid_ce,
  output logic         eng_grid_we,
  output logic [7:0]   eng_grid_addr,
  output logic [127:0] eng_grid_wdata,
  input  logic [127:0] grid_rdata,

  output logic         bank_a_ce,
  output logic         bank_a_we,
  output logic [7:0]   bank_a_addr,
  output logic [63:0]  bank_a_wdata,
  input  logic [63:0]  bank_a_rdata,

  output logic         bank_b_ce,
  output logic         bank_b_we,
  output logic [7:0]   bank_b_addr,
  output logic [63:0]  bank_b_wdata,
  input  logic [63:0]  bank_b_rdata
);

  localparam logic [1:0] KIND_SPECTRUM = 2'd0;
  localparam logic [1:0] KIND_CORRELATION = 2'd1;
  localparam logic [1:0] KIND_CAPTURE = 2'd2;

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8 - i];
    end
    return result;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    logic signed [15:0] result;
    if (value > 20'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      result = 16'sh8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Job parameters
  logic [1:0] kind;
  logic [8:0] base;
  logic [1:0] seq;
  logic [2:0] cfo;
  logic [8:0] phase;
  logic [7:0] quarter;
  logic       job_clk;

  ssb_clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_start),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (rst) begin
      kind <= '0;
      base <= '0;
      seq <= '0;
      cfo <= '0;
      phase <= '0;
      quarter <= '0;
    end else if (job_start) begin
      kind <= job_kind;
      base <= job_base;
      seq <= job_seq;
      cfo <= job_cfo;
      phase <= job_phase;
      quarter <= (job_kind == KIND_SPECTRUM) ? 8'd128 : job_quarter;
    end
  end

  // Pass sequencing
  logic       busy;
  logic       issuing;
  logic [3:0] pass;
  logic [9:0] item;
  logic       pipe_busy;

  logic       points256;
  logic [3:0] last_pass;
  logic       load_pass;
  logic [3:0] stage;
  logic       last_stage;
  logic       inverse;
  logic [9:0] last_item;
  logic       issue;

  assign points256 = (kind == KIND_CAPTURE);
  assign last_pass = points256 ? 4'd8 : 4'd9;
  assign load_pass = (pass == 4'd0);
  assign stage = pass - 4'd1;
  assign last_stage = (pass == last_pass);
  assign inverse = (kind == KIND_CORRELATION);

  always_comb begin
    if (load_pass) begin
      last_item = points256 ? 10'd255 : 10'd511;
    end else begin
      last_item = points256 ? 10'd127 : 10'd255;
    end
  end

  // A ring write takes the grid from a load pass for one cycle
  assign issue = busy && issuing && !(load_pass && grid_yield);

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      pass <= '0;
      item <= '0;
      job_done <= 1'b0;
      load_done <= 1'b0;
    end else begin
      job_done <= 1'b0;
      load_done <= 1'b0;
      if (job_start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        pass <= '0;
        item <= '0;
      end else if (issue) begin
        item <= item + 10'd1;
        if (item == last_item) begin
          issuing <= 1'b0;
        end
      end else if (busy && !issuing && !pipe_busy) begin
        load_done <= load_pass;
        if (last_stage) begin
          busy <= 1'b0;
          job_done <= 1'b1;
        end else begin
          pass <= pass + 4'd1;
          issuing <= 1'b1;
          item <= '0;
        end
      end
    end
  end

  // Datapath clock, running only while a job is in progress
  logic gated_clk;

  ssb_clock_gate u_datapath_gate (
    .clk      (clk),
    .enable   (busy | job_start),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  // The peak test's squares follow z_data, which moves only on this clock
  assign z_moving = busy | job_start;

  // Pipeline clock for the valid and item registers, which also take the abort's reset.
  // The address, select and exponent registers stay on clk, because after an abort they
  // still move for a few cycles while busy is low.
  logic pipe_clk;

  ssb_clock_gate u_pipe_gate (
    .clk      (clk),
    .enable   (busy | job_start | job_abort),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(pipe_clk)
  );

  // Forward stage s keeps the butterfly's bits from s up, inverse stage s those from L-1-s up.
  // The mask is kept in a register that shifts once a stage, to keep it off the issue path.
  logic [8:0] exponent_mask;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      exponent_mask <= '0;
    end else if (job_start) begin
      exponent_mask <= (job_kind == KIND_CORRELATION) ? 9'h100 : 9'h1ff;
    end else if (busy && !issuing && !pipe_busy && !load_pass) begin
      exponent_mask <= inverse ? {1'b1, exponent_mask[8:1]} : {exponent_mask[7:0], 1'b0};
    end
  end

  // Issue addressing
  logic [8:0] butterfly;
  logic [8:0] exponent;
  logic [8:0] load_offset;
  logic [8:0] ring_slot;
  logic [8:0] cfo_step;
  logic [8:0] template_bin;
  logic [8:0] spectrum_position;
  logic       issue_grid;
  logic       issue_bank_b;
  logic [7:0] issue_addr;
  logic [1:0] issue_select;
  logic [8:0] issue_exponent;

  always_comb begin
    butterfly = {1'b0, item[7:0]};
    if (!inverse && !last_stage) begin
      if (points256) begin
        butterfly = {2'b00, item[0], item[6:1]};
      end else begin
        butterfly = {1'b0, item[0], item[7:1]};
      end
    end

    exponent = butterfly & exponent_mask;
    if (points256) begin
      exponent = {exponent[7:0], 1'b0};
    end
    if (inverse) begin
      exponent = 9'd0 - exponent;
    end

    if (points256) begin
      load_offset = {1'b0, item[0], item[7:1]};
    end else begin
      load_offset = {item[0], item[8:1]};
    end
    ring_slot = base + load_offset;

    case (cfo)
      3'd1: cfo_step = load_offset;
      3'd2: cfo_step = {load_offset[7:0], 1'b0};
      3'd7: cfo_step = 9'd0 - load_offset;
      3'd6: cfo_step = 9'd0 - {load_offset[7:0], 1'b0};
      default: cfo_step = 9'd0;
    endcase

    template_bin = bitrev9(item[8:0]);
    spectrum_position = bitrev9(template_bin + {{6{cfo[2]}}, cfo});

    issue_grid = load_pass;
    issue_bank_b = stage[0];
    issue_select = 2'd0;
    issue_exponent = exponent;
    issue_addr = butterfly[7:0];
    if (load_pass) begin
      if (inverse) begin
        issue_addr = {1'b1, spectrum_position[8:2]};
        issue_select = spectrum_position[1:0];
        issue_exponent = 9'd0;
      end else begin
        issue_addr = {1'b0, ring_slot[8:2]};
        issue_select = ring_slot[1:0];
        issue_exponent = points256 ? phase + cfo_step : 9'd0;
      end
    end
  end

  // Read issue registers
  logic       read_grid_q;
  logic       read_bank_q;
  logic       read_bank_b_q;
  logic [7:0] read_addr_q;

  logic       s0_valid;
  logic [8:0] s0_item;
  logic [1:0] s0_select;
  logic [8:0] s0_exponent;
  logic [8:0] s0_bin;

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      read_grid_q <= 1'b0;
      read_bank_q <= 1'b0;
      s0_valid <= 1'b0;
      s0_item <= '0;
      s0_bin <= '0;
    end else begin
      read_grid_q <= issue && issue_grid;
      read_bank_q <= issue && !issue_grid;
      s0_valid <= issue;
      s0_item <= item[8:0];
      s0_bin <= template_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      read_bank_b_q <= 1'b0;
      read_addr_q <= '0;
      s0_select <= '0;
      s0_exponent <= '0;
    end else begin
      read_bank_b_q <= issue_bank_b;
      read_addr_q <= issue_addr;
      s0_select <= issue_select;
      s0_exponent <= issue_exponent;
    end
  end

  // Access cycle: coefficient lookup
  logic        s1_valid;
  logic [8:0]  s1_item;
  logic [1:0]  s1_select;
  logic        s1_negate;
  logic [31:0] s1_twiddle;
  logic [11:0] s1_template;

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      s1_valid <= 1'b0;
      s1_item <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_item <= s0_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      s1_select <= '0;
    end else begin
      s1_select <= s0_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s1_negate <= 1'b0;
      s1_twiddle <= '0;
      s1_template <= '0;
    end else begin
      s1_negate <= s0_exponent[8];
      s1_twiddle <= TWIDDLE[s0_exponent[7:0]];
      case (seq)
        2'd0: s1_template <= TEMPLATE[0][s0_bin];
        2'd1: s1_template <= TEMPLATE[1][s0_bin];
        default: s1_template <= TEMPLATE[2][s0_bin];
      endcase
    end
  end

  // Read data registers, loaded straight from the macros in every cycle; a macro holds its read
  // data until its next access, so the register after the access cycle has the word we asked for
  logic         read_bank_b_d;
  logic         s2_valid;
  logic [8:0]   s2_item;
  logic [1:0]   s2_select;
  logic         s2_negate;
  logic [31:0]  s2_twiddle;
  logic [11:0]  s2_template;
  logic [63:0]  bank_a_q;
  logic [63:0]  bank_b_q;
  logic [127:0] grid_q;

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      s2_valid <= 1'b0;
      s2_item <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_item <= s1_item;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      read_bank_b_d <= 1'b0;
      s2_select <= '0;
    end else begin
      read_bank_b_d <= read_bank_b_q;
      s2_select <= s1_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      s2_negate <= 1'b0;
      s2_twiddle <= '0;
      s2_template <= '0;
      bank_a_q <= '0;
      bank_b_q <= '0;
      grid_q <= '0;
    end else begin
      s2_negate <= s1_negate;
      s2_twiddle <= s1_twiddle;
      s2_template <= s1_template;
      bank_a_q <= bank_a_rdata;
      bank_b_q <= bank_b_rdata;
      grid_q <= grid_rdata;
    end
  end

  // Operands: difference and sum, or the sample to rotate
  logic               a_valid;
  logic [8:0]         a_item;
  logic signed [16:0] a_d_re;
  logic signed [16:0] a_d_im;
  logic signed [16:0] a_aux_re;
  logic signed [16:0] a_aux_im;
  logic signed [15:0] a_cos;
  logic signed [15:0] a_sin;

  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic [31:0]        load_sample;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [16:0] aux_re;
  logic signed [16:0] aux_im;

  logic [63:0]        bank_q;

  always_comb begin
    bank_q = read_bank_b_d ? bank_b_q : bank_a_q;
    u_re = bank_q[31:16];
    u_im = bank_q[15:0];
    v_re = bank_q[63:48];
    v_im = bank_q[47:32];
    load_sample = grid_q[32 * s2_select +: 32];

    if (load_pass && inverse) begin
      cos_value = {{10{s2_template[11]}}, s2_template[11:6]};
      sin_value = {{10{s2_template[5]}}, s2_template[5:0]};
    end else if (s2_negate) begin
      cos_value = -s2_twiddle[31:16];
      sin_value = -s2_twiddle[15:0];
    end else begin
      cos_value = s2_twiddle[31:16];
      sin_value = s2_twiddle[15:0];
    end

    if (load_pass) begin
      d_re = {load_sample[31], load_sample[31:16]};
      d_im = {load_sample[15], load_sample[15:0]};
      aux_re = '0;
      aux_im = '0;
    end else if (inverse) begin
      d_re = 17'(v_re);
      d_im = 17'(v_im);
      aux_re = 17'(u_re);
      aux_im = 17'(u_im);
    end else begin
      d_re = 17'(u_re) - 17'(v_re);
      d_im = 17'(u_im) - 17'(v_im);
      aux_re = 17'(u_re) + 17'(v_re);
      aux_im = 17'(u_im) + 17'(v_im);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      a_valid <= 1'b0;
      a_item <= '0;
    end else begin
      a_valid <= s2_valid;
      a_item <= s2_item;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      a_d_re <= '0;
      a_d_im <= '0;
      a_aux_re <= '0;
      a_aux_im <= '0;
      a_cos <= '0;
      a_sin <= '0;
    end else begin
      a_d_re <= d_re;
      a_d_im <= d_im;
      a_aux_re <= aux_re;
      a_aux_im <= aux_im;
      a_cos <= cos_value;
      a_sin <= sin_value;
    end
  end

  // Twiddle product, first half: partial products on the coefficient bytes
  logic               m1_valid;
  logic [8:0]         m1_item;
  logic signed [16:0] m1_aux_re;
  logic signed [16:0] m1_aux_im;
  logic signed [24:0] m1_rc_high;
  logic signed [25:0] m1_rc_low;
  logic signed [24:0] m1_is_high;
  logic signed [25:0] m1_is_low;
  logic signed [24:0] m1_ic_high;
  logic signed [25:0] m1_ic_low;
  logic signed [24:0] m1_rs_high;
  logic signed [25:0] m1_rs_low;

  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = a_cos[15:8];
  assign cos_low = {1'b0, a_cos[7:0]};
  assign sin_high = a_sin[15:8];
  assign sin_low = {1'b0, a_sin[7:0]};

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      m1_valid <= 1'b0;
      m1_item <= '0;
    end else begin
      m1_valid <= a_valid;
      m1_item <= a_item;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m1_aux_re <= '0;
      m1_aux_im <= '0;
      m1_rc_high <= '0;
      m1_rc_low <= '0;
      m1_is_high <= '0;
      m1_is_low <= '0;
      m1_ic_high <= '0;
      m1_ic_low <= '0;
      m1_rs_high <= '0;
      m1_rs_low <= '0;
    end else begin
      m1_aux_re <= a_aux_re;
      m1_aux_im <= a_aux_im;
      m1_rc_high <= a_d_re * cos_high;
      m1_rc_low <= a_d_re * cos_low;
      m1_is_high <= a_d_im * sin_high;
      m1_is_low <= a_d_im * sin_low;
      m1_ic_high <= a_d_im * cos_high;
      m1_ic_low <= a_d_im * cos_low;
      m1_rs_high <= a_d_re * sin_high;
      m1_rs_low <= a_d_re * sin_low;
    end
  end

  // Rounding of the product: the half-LSB constant joins the sum, the shift follows in the next stage
  logic [1:0] product_shift;
  logic       stage_halves;
  logic [3:0] stage_index;

  assign stage_index = (stage > 4'd8) ? 4'd0 : stage;

  always_comb begin
    case (kind)
      KIND_CORRELATION: stage_halves = INV512_SCALE[stage_index];
      KIND_CAPTURE: stage_halves = FWD256_SCALE[stage_index[2:0]];
      default: stage_halves = FWD512_SCALE[stage_index];
    endcase
    if (load_pass && inverse) begin
      product_shift = 2'd0;
    end else if (!load_pass && !inverse && stage_halves) begin
      product_shift = 2'd2;
    end else begin
      product_shift = 2'd1;
    end
  end

  logic signed [33:0] round_constant;

  always_comb begin
    case (product_shift)
      2'd0: round_constant = 34'sd1 <<< (TEMPLATE_SHIFT - 1);
      2'd2: round_constant = 34'sd16384;
      default: round_constant = 34'sd8192;
    endcase
  end

  // Twiddle product, second half: sums
  logic               m2_valid;
  logic [8:0]         m2_item;
  logic signed [16:0] m2_aux_re;
  logic signed [16:0] m2_aux_im;
  logic signed [33:0] m2_re;
  logic signed [33:0] m2_im;

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      m2_valid <= 1'b0;
      m2_item <= '0;
    end else begin
      m2_valid <= m1_valid;
      m2_item <= m1_item;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m2_aux_re <= '0;
      m2_aux_im <= '0;
      m2_re <= '0;
      m2_im <= '0;
    end else begin
      m2_aux_re <= m1_aux_re;
      m2_aux_im <= m1_aux_im;
      m2_re <= (34'(m1_rc_high) <<< 8) + 34'(m1_rc_low) + (34'(m1_is_high) <<< 8) + 34'(m1_is_low) + round_constant;
      m2_im <= (34'(m1_ic_high) <<< 8) + 34'(m1_ic_low) - (34'(m1_rs_high) <<< 8) - 34'(m1_rs_low) + round_constant;
    end
  end

  // Shift of the rounded product, clamped to 18 bits (sat16 and the 17-bit t both survive)
  function automatic logic signed [17:0] round_clamp(input logic signed [33:0] value, input logic [1:0] shift);
    logic signed [33:0] rounded;
    logic signed [17:0] result;
    case (shift)
      2'd0: rounded = value >>> TEMPLATE_SHIFT;
      2'd2: rounded = value >>> 15;
      default: rounded = value >>> 14;
    endcase
    if (rounded > 34'sd131071) begin
      result = 18'sh1ffff;
    end else if (rounded < -34'sd131072) begin
      result = 18'sh20000;
    end else begin
      result = rounded[17:0];
    end
    return result;
  endfunction

  logic               p1_valid;
  logic [8:0]         p1_item;
  logic signed [16:0] p1_aux_re;
  logic signed [16:0] p1_aux_im;
  logic signed [17:0] p1_re;
  logic signed [17:0] p1_im;

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      p1_valid <= 1'b0;
      p1_item <= '0;
    end else begin
      p1_valid <= m2_valid;
      p1_item <= m2_item;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      p1_aux_re <= '0;
      p1_aux_im <= '0;
      p1_re <= '0;
      p1_im <= '0;
    end else begin
      p1_aux_re <= m2_aux_re;
      p1_aux_im <= m2_aux_im;
      p1_re <= round_clamp(m2_re, product_shift);
      p1_im <= round_clamp(m2_im, product_shift);
    end
  end

  // Butterfly outputs
  logic               o_valid;
  logic [8:0]         o_item;
  logic [31:0]        o_first;
  logic [31:0]        o_second;

  logic signed [19:0] round_bit;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] diff_re;
  logic signed [19:0] diff_im;
  logic signed [19:0] half_re;
  logic signed [19:0] half_im;
  logic signed [19:0] first_re;
  logic signed [19:0] first_im;
  logic signed [19:0] second_re;
  logic signed [19:0] second_im;

  // The rounding bit of r(x, 1) enters each adder as its carry
  always_comb begin
    round_bit = {19'd0, stage_halves};
    sum_re = 20'(p1_aux_re) + 20'(p1_re) + round_bit;
    sum_im = 20'(p1_aux_im) + 20'(p1_im) + round_bit;
    diff_re = 20'(p1_aux_re) - 20'(p1_re) + round_bit;
    diff_im = 20'(p1_aux_im) - 20'(p1_im) + round_bit;
    half_re = 20'(p1_aux_re) + round_bit;
    half_im = 20'(p1_aux_im) + round_bit;
    if (load_pass) begin
      first_re = 20'(p1_re);
      first_im = 20'(p1_im);
      second_re = '0;
      second_im = '0;
    end else if (inverse) begin
      first_re = stage_halves ? sum_re >>> 1 : sum_re;
      first_im = stage_halves ? sum_im >>> 1 : sum_im;
      second_re = stage_halves ? diff_re >>> 1 : diff_re;
      second_im = stage_halves ? diff_im >>> 1 : diff_im;
    end else begin
      first_re = stage_halves ? half_re >>> 1 : half_re;
      first_im = stage_halves ? half_im >>> 1 : half_im;
      second_re = 20'(p1_re);
      second_im = 20'(p1_im);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      o_valid <= 1'b0;
      o_item <= '0;
    end else begin
      o_valid <= p1_valid;
      o_item <= p1_item;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      o_first <= '0;
      o_second <= '0;
    end else begin
      o_first <= {sat16(first_re), sat16(first_im)};
      o_second <= {sat16(second_re), sat16(second_im)};
    end
  end

  // Correlation output to the peak test
  assign z_valid = o_valid && last_stage && inverse;
  assign z_index = o_item[7:0];
  assign z_data = o_first;

  // Writer: two butterflies give two bank words, or one grid word in the last forward stage
  logic        write_first;
  logic        write_second;
  logic        write_grid;
  logic [7:0]  word;
  logic [7:0]  first_addr;
  logic [7:0]  second_addr;
  logic [31:0] held_first;
  logic [31:0] held_second;
  logic        pending_second;
  logic [7:0]  pending_addr;
  logic [63:0] pending_data;
  logic        write_q;
  logic        write_bank_b_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        grid_write_q;
  logic [7:0]  grid_addr_q;
  logic [127:0] grid_data_q;

  always_comb begin
    word = {1'b0, o_item[7:1]};
    if (load_pass) begin
      word = o_item[8:1];
    end
    write_grid = last_stage && !inverse;
    write_first = o_valid && o_item[0] && !(last_stage && inverse) && !write_grid;
    write_second = write_first && !load_pass;
    if (load_pass) begin
      first_addr = word;
      second_addr = word;
    end else if (inverse) begin
      first_addr = word;
      second_addr = word + (points256 ? 8'd64 : 8'd128);
    end else begin
      first_addr = {word[6:0], 1'b0};
      second_addr = {word[6:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_abort) begin
      grid_addr_q <= '0;
    end else begin
      grid_addr_q <= quarter + word;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (rst || job_abort) begin
      pending_second <= 1'b0;
      pending_addr <= '0;
      write_q <= 1'b0;
      write_bank_b_q <= 1'b0;
      write_addr_q <= '0;
      grid_write_q <= 1'b0;
    end else begin
      write_q <= write_first || pending_second;
      write_bank_b_q <= !load_pass && !stage[0];
      grid_write_q <= o_valid && o_item[0] && write_grid;
      if (write_first) begin
        write_addr_q <= first_addr;
        pending_second <= write_second;
        pending_addr <= second_addr;
      end else begin
        write_addr_q <= pending_addr;
        pending_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      held_first <= '0;
      held_second <= '0;
      pending_data <= '0;
      write_data_q <= '0;
      grid_data_q <= '0;
    end else begin
      if (o_valid && !o_item[0]) begin
        held_first <= o_first;
        held_second <= o_second;
      end
      if (write_first) begin
        write_data_q <= {o_first, held_first};
        pending_data <= {o_second, held_second};
      end else begin
        write_data_q <= pending_data;
      end
      grid_data_q <= {o_second, o_first, held_second, held_first};
    end
  end

  assign pipe_busy = s0_valid || s1_valid || s2_valid || a_valid || m1_valid || m2_valid
                     || p1_valid || o_valid || pending_second || write_q || grid_write_q;

  // Macro ports
  logic read_a;
  logic read_b;
  logic write_a;
  logic write_b;

  assign read_a = read_bank_q && !read_bank_b_q;
  assign read_b = read_bank_q && read_bank_b_q;
  assign write_a = write_q && !write_bank_b_q;
  assign write_b = write_q && write_bank_b_q;

  assign bank_a_ce = read_a || write_a;
  assign bank_a_we = write_a;
  assign bank_a_addr = write_a ? write_addr_q : read_addr_q;
  assign bank_a_wdata = write_data_q;
  assign bank_b_ce = read_b || write_b;
  assign bank_b_we = write_b;
  assign bank_b_addr = write_b ? write_addr_q : read_addr_q;
  assign bank_b_wdata = write_data_q;

  assign eng_grid_ce = read_grid_q || grid_write_q;
  assign eng_grid_we = grid_write_q;
  assign eng_grid_addr = grid_write_q ? grid_addr_q : read_addr_q;
  assign eng_grid_wdata = grid_data_q;

endmodule
