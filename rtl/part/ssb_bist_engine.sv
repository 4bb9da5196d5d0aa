// March C- engine for the copy's four macros.
// One address counter drives all four macros with the same operation each
// cycle, through the six elements with a solid and then a checkerboard
// background. The peak list takes part only at addresses below 64, so its
// own march is the same sequence with idle cycles. Read data is registered
// and compared a cycle later, and a mismatch sets the macro's fail bit.
module ssb_bist_engine
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic [63:0]  bank_a_rdata,
  output logic         bank_a_ce,
  output logic         bank_a_we,
  output logic [7:0]   bank_a_addr,
  output logic [63:0]  bank_a_wdata,

  input  logic [63:0]  bank_b_rdata,
  output logic         bank_b_ce,
  output logic         bank_b_we,
  output logic [7:0]   bank_b_addr,
  output logic [63:0]  bank_b_wdata,

  input  logic [127:0] grid_rdata,
  output logic         grid_ce,
  output logic         grid_we,
  output logic [7:0]   grid_addr,
  output logic [127:0] grid_wdata,

  input  logic [27:0]  peaks_rdata,
  output logic         peaks_ce,
  output logic         peaks_we,
  output logic [5:0]   peaks_addr,
  output logic [27:0]  peaks_wdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // March sequencer

  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_invert;
  logic       address_done;
  logic       element_done;
  logic       march_done;

  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write = element == 3'd0 || second_op;
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && address == (descending ? 8'd0 : 8'd255);
  assign march_done = element_done && element == LAST_ELEMENT && checkerboard;

  // Elements 1 and 3 read D and write ~D, elements 2 and 4 the reverse
  always_comb begin
    case (element)
      3'd1, 3'd3: op_invert = second_op;
      3'd2, 3'd4: op_invert = !second_op;
      default: op_invert = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || !bist_en) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start) begin
      running <= 1'b1;
      draining <= 1'b0;
      drain_count <= '0;
      checkerboard <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_done <= 1'b0;
    end else if (running) begin
      if (!address_done) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (march_done) begin
          running <= 1'b0;
          draining <= 1'b1;
        end else if (element_done) begin
          if (element == LAST_ELEMENT) begin
            element <= '0;
            checkerboard <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
          // Elements 3 and 4 run downward
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == DRAIN_CYCLES) begin
        draining <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // Macro ports

  // A data word is named by its pattern: checkerboard, odd word, inverted
  logic         port_ce;
  logic         port_we;
  logic         port_peaks_ce;
  logic [7:0]   port_addr;
  logic [2:0]   port_pattern;
  logic [127:0] port_wdata;

  // The address and pattern registers are clocked only in BIST. The macros
  // ignore the engine's port while bist_en is low, so only the enables need
  // the clk edge that clears them.
  logic check_clk;

  ssb_clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (bist_en),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || !bist_en) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_peaks_ce <= 1'b0;
    end else begin
      port_ce <= running && !bist_start;
      port_we <= op_write;
      port_peaks_ce <= running && !bist_start && address[7:6] == 2'b00;
    end
  end

  always_ff @(posedge check_clk) begin
    if (rst) begin
      port_addr <= '0;
      port_pattern <= '0;
    end else begin
      port_addr <= address;
      port_pattern <= {checkerboard, address[0], op_invert};
    end
  end

  assign port_wdata = background(port_pattern);
  assign bank_a_ce = port_ce;
  assign bank_a_we = port_we;
  assign bank_a_addr = port_addr;
  assign bank_a_wdata = port_wdata[63:0];
  assign bank_b_ce = port_ce;
  assign bank_b_we = port_we;
  assign bank_b_addr = port_addr;
  assign bank_b_wdata = port_wdata[63:0];
  assign grid_ce = port_ce;
  assign grid_we = port_we;
  assign grid_addr = port_addr;
  assign grid_wdata = port_wdata;
  assign peaks_ce = port_peaks_ce;
  assign peaks_we = port_we;
  assign peaks_addr = port_addr[5:0];
  assign peaks_wdata = port_wdata[27:0];

  // Read data arrives the cycle after the read, is registered, and is
  // compared in the cycle after that.

  logic         check_arrive;
  logic         check_peaks_arrive;
  logic [2:0]   pattern_arrive;
  logic         check;
  logic         check_peaks;
  logic [2:0]   pattern_check;
  logic [127:0] expected;
  logic [63:0]  bank_a_q;
  logic [63:0]  bank_b_q;
  logic [127:0] grid_q;
  logic [27:0]  peaks_q;

  always_ff @(posedge clk) begin
    if (rst || !bist_en || bist_start) begin
      check_arrive <= 1'b0;
      check_peaks_arrive <= 1'b0;
      check <= 1'b0;
      check_peaks <= 1'b0;
    end else begin
      check_arrive <= port_ce && !port_we;
      check_peaks_arrive <= port_peaks_ce && !port_we;
      check <= check_arrive;
      check_peaks <= check_peaks_arrive;
    end
  end

  always_ff @(posedge check_clk) begin
    if (rst) begin
      pattern_arrive <= '0;
      pattern_check <= '0;
      bank_a_q <= '0;
      bank_b_q <= '0;
      grid_q <= '0;
      peaks_q <= '0;
    end else begin
      pattern_arrive <= port_pattern;
      pattern_check <= pattern_arrive;
      bank_a_q <= bank_a_rdata;
      bank_b_q <= bank_b_rdata;
      grid_q <= grid_rdata;
      peaks_q <= peaks_rdata;
    end
  end

  assign expected = background(pattern_check);

  always_ff @(posedge clk) begin
    if (rst || bist_start) begin
      bist_fail <= '0;
    end else begin
      if (check && bank_a_q != expected[63:0]) begin
        bist_fail[0] <= 1'b1;
      end
      if (check && bank_b_q != expected[63:0]) begin
        bist_fail[1] <= 1'b1;
      end
      if (check && grid_q != expected) begin
        bist_fail[2] <= 1'b1;
      end
      if (check_peaks && peaks_q != expected[27:0]) begin
        bist_fail[3] <= 1'b1;
      end
    end
  end

  // Checkerboard: bit i of word w is (i + w) mod 2
  function automatic logic [127:0] background(input logic [2:0] pattern);
    logic [127:0] word;
    if (!pattern[2]) begin
      word = '0;
    end else if (pattern[1]) begin
      word = {64{2'b01}};
    end else begin
      word = {64{2'b10}};
    end
    return word ^ {128{pattern[0]}};
  endfunction

endmodule
