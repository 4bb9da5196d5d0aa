// Raster NCO and third-order CIC decimator by 8.
// Samples come at least 32 cycles apart, so each one walks a 16-cycle sequence
// alone. A single 16x16 multiplier forms the four products of the mix over four
// cycles, and the integrators and, after every eighth sample, the comb stages
// take a cycle each.
module ssb_front
  import ssb_pkg::*;
  import ssb_rom_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        iq_valid,
  input  logic [31:0] iq_data,
  input  logic        start,
  input  logic [6:0]  nco_step,
  output logic        dec_valid,
  output logic [31:0] dec_data
);

  localparam int CIC_WIDTH = 25;

  // Sequence steps, counted from the cycle after a sample is taken
  localparam logic [4:0] TICK_RE_FIRST = 5'd4;
  localparam logic [4:0] TICK_RE_SECOND = 5'd5;
  localparam logic [4:0] TICK_IM_FIRST = 5'd6;
  localparam logic [4:0] TICK_IM_SECOND = 5'd7;
  localparam logic [4:0] TICK_ROUND = 5'd8;
  localparam logic [4:0] TICK_INTEGRATE1 = 5'd9;
  localparam logic [4:0] TICK_INTEGRATE2 = 5'd10;
  localparam logic [4:0] TICK_INTEGRATE3 = 5'd11;
  localparam logic [4:0] TICK_COMB1 = 5'd12;
  localparam logic [4:0] TICK_COMB2 = 5'd13;
  localparam logic [4:0] TICK_COMB3 = 5'd14;
  localparam logic [4:0] TICK_OUTPUT = 5'd15;

  logic               take;
  logic [4:0]         tick;
  logic [6:0]         step;
  logic [6:0]         phase;
  logic [2:0]         sample_index;
  logic               decimate;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [31:0]        twiddle;

  assign take = iq_valid && !start && tick == 5'd0;

  // W^(4p): only every fourth table entry is used, negated for p >= 64
  assign twiddle = TWIDDLE[{phase[5:0], 2'b00}];

  // Datapath clocks, one for each group of sequence steps
  logic sample_clk;
  logic multiply_clk;
  logic mix_clk;
  logic integrate_clk;
  logic comb_clk;

  ssb_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (iq_valid || start),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  // A start can cut the sequence short before the products settle, and they
  // then settle on the next take or start, so this gate opens on those too.
  ssb_clock_gate u_multiply_gate (
    .clk      (clk),
    .enable   (iq_valid || start || (tick[4:3] == 2'b00 && tick[2:0] != 3'd0)),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(multiply_clk)
  );

  ssb_clock_gate u_mix_gate (
    .clk      (clk),
    .enable   (tick[4:2] == 3'b001),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(mix_clk)
  );

  ssb_clock_gate u_integrate_gate (
    .clk      (clk),
    .enable   (start || tick[4:2] == 3'b010),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(integrate_clk)
  );

  ssb_clock_gate u_comb_gate (
    .clk      (clk),
    .enable   (start || (decimate && tick[4:2] == 3'b011)),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(comb_clk)
  );

  // Sequencer and NCO phase

  always_ff @(posedge clk) begin
    if (rst || start) begin
      tick <= '0;
    end else if (take) begin
      tick <= 5'd1;
    end else if (tick == TICK_OUTPUT) begin
      tick <= '0;
    end else if (tick != 5'd0) begin
      tick <= tick + 5'd1;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst || start) begin
      phase <= '0;
      sample_index <= '0;
      decimate <= 1'b0;
    end else if (take) begin
      phase <= phase + step;
      sample_index <= sample_index + 3'd1;
      decimate <= sample_index == 3'd7;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      step <= '0;
    end else if (start) begin
      step <= nco_step;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      x_re <= '0;
      x_im <= '0;
      cosine <= '0;
      sine <= '0;
    end else if (take) begin
      x_re <= iq_data[31:16];
      x_im <= iq_data[15:0];
      if (phase[6]) begin
        cosine <= -$signed(twiddle[31:16]);
        sine <= -$signed(twiddle[15:0]);
      end else begin
        cosine <= twiddle[31:16];
        sine <= twiddle[15:0];
      end
    end
  end

  // Shared multiplier, four 16x4 partial products and their sum

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [20:0] partial [4];
  logic signed [31:0] product;

  always_ff @(posedge multiply_clk) begin
    if (rst) begin
      operand_a <= '0;
      operand_b <= '0;
      for (int k = 0; k < 4; k++) begin
        partial[k] <= '0;
      end
      product <= '0;
    end else begin
      case (tick)
        5'd1: begin
          operand_a <= x_re;
          operand_b <= cosine;
        end
        5'd2: begin
          operand_a <= x_im;
          operand_b <= sine;
        end
        5'd3: begin
          operand_a <= x_im;
          operand_b <= cosine;
        end
        5'd4: begin
          operand_a <= x_re;
          operand_b <= sine;
        end
        default: ;
      endcase
      partial[0] <= 21'(operand_a * $signed({1'b0, operand_b[3:0]}));
      partial[1] <= 21'(operand_a * $signed({1'b0, operand_b[7:4]}));
      partial[2] <= 21'(operand_a * $signed({1'b0, operand_b[11:8]}));
      partial[3] <= 21'(operand_a * $signed(operand_b[15:12]));
      product <= (32'(partial[3]) <<< 12) + (32'(partial[2]) <<< 8) + (32'(partial[1]) <<< 4) + 32'(partial[0]);
    end
  end

  // Mix, re = xr c + xi s and im = xi c - xr s

  logic signed [31:0] mix_re;
  logic signed [31:0] mix_im;
  logic signed [17:0] round_re;
  logic signed [17:0] round_im;
  logic signed [15:0] mixed_re;
  logic signed [15:0] mixed_im;

  always_ff @(posedge mix_clk) begin
    if (rst) begin
      mix_re <= '0;
      mix_im <= '0;
    end else begin
      case (tick)
        TICK_RE_FIRST: mix_re <= product;
        TICK_RE_SECOND: mix_re <= mix_re + product;
        TICK_IM_FIRST: mix_im <= product;
        TICK_IM_SECOND: mix_im <= mix_im - product;
        default: ;
      endcase
    end
  end

  assign round_re = 18'((mix_re + 32'sd8192) >>> 14);
  assign round_im = 18'((mix_im + 32'sd8192) >>> 14);

  always_ff @(posedge integrate_clk) begin
    if (rst) begin
      mixed_re <= '0;
      mixed_im <= '0;
    end else if (tick == TICK_ROUND) begin
      mixed_re <= saturate16(round_re);
      mixed_im <= saturate16(round_im);
    end
  end

  // Integrators, 25-bit wrap-around

  logic [CIC_WIDTH-1:0] integrator1_re;
  logic [CIC_WIDTH-1:0] integrator1_im;
  logic [CIC_WIDTH-1:0] integrator2_re;
  logic [CIC_WIDTH-1:0] integrator2_im;
  logic [CIC_WIDTH-1:0] integrator3_re;
  logic [CIC_WIDTH-1:0] integrator3_im;

  always_ff @(posedge integrate_clk) begin
    if (rst || start) begin
      integrator1_re <= '0;
      integrator1_im <= '0;
      integrator2_re <= '0;
      integrator2_im <= '0;
      integrator3_re <= '0;
      integrator3_im <= '0;
    end else begin
      if (tick == TICK_INTEGRATE1) begin
        integrator1_re <= integrator1_re + CIC_WIDTH'(mixed_re);
        integrator1_im <= integrator1_im + CIC_WIDTH'(mixed_im);
      end
      if (tick == TICK_INTEGRATE2) begin
        integrator2_re <= integrator2_re + integrator1_re;
        integrator2_im <= integrator2_im + integrator1_im;
      end
      if (tick == TICK_INTEGRATE3) begin
        integrator3_re <= integrator3_re + integrator2_re;
        integrator3_im <= integrator3_im + integrator2_im;
      end
    end
  end

  // Comb stages after every eighth sample, one register holding c1, c2, c3

  logic [CIC_WIDTH-1:0] comb_re;
  logic [CIC_WIDTH-1:0] comb_im;
  logic [CIC_WIDTH-1:0] delay1_re;
  logic [CIC_WIDTH-1:0] delay1_im;
  logic [CIC_WIDTH-1:0] delay2_re;
  logic [CIC_WIDTH-1:0] delay2_im;
  logic [CIC_WIDTH-1:0] delay3_re;
  logic [CIC_WIDTH-1:0] delay3_im;

  always_ff @(posedge comb_clk) begin
    if (rst || start) begin
      comb_re <= '0;
      comb_im <= '0;
      delay1_re <= '0;
      delay1_im <= '0;
      delay2_re <= '0;
      delay2_im <= '0;
      delay3_re <= '0;
      delay3_im <= '0;
    end else if (decimate) begin
      if (tick == TICK_COMB1) begin
        comb_re <= integrator3_re - delay1_re;
        comb_im <= integrator3_im - delay1_im;
        delay1_re <= integrator3_re;
        delay1_im <= integrator3_im;
      end
      if (tick == TICK_COMB2) begin
        comb_re <= comb_re - delay2_re;
        comb_im <= comb_im - delay2_im;
        delay2_re <= comb_re;
        delay2_im <= comb_im;
      end
      if (tick == TICK_COMB3) begin
        comb_re <= comb_re - delay3_re;
        comb_im <= comb_im - delay3_im;
        delay3_re <= comb_re;
        delay3_im <= comb_im;
      end
    end
  end

  // Output sat16(r(c3, 9))

  logic signed [16:0] output_re;
  logic signed [16:0] output_im;

  assign output_re = 17'(($signed({comb_re[CIC_WIDTH-1], comb_re}) + 26'sd256) >>> 9);
  assign output_im = 17'(($signed({comb_im[CIC_WIDTH-1], comb_im}) + 26'sd256) >>> 9);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decimate && tick == TICK_OUTPUT;
    end
  end

  always_ff @(posedge comb_clk) begin
    if (rst || start) begin
      dec_data <= '0;
    end else if (decimate && tick == TICK_OUTPUT) begin
      dec_data <= {saturate16(18'(output_re)), saturate16(18'(output_im))};
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
