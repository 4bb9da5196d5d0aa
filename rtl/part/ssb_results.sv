// Result table of the copy and its cand_ stream.
// The table keeps up to four words in descending order. An insertion compares
// the new word with every entry in one cycle and shifts the smaller ones down,
// so the fifth and smallest word falls off the end. An offer streams the
// entries largest first from flops, or the empty word when the table is empty.
module ssb_results
  import ssb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ins_valid,
  input  logic [63:0] ins_word,
  input  logic        offer,
  input  logic        cand_ready,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  output logic        cand_last,
  output logic        offer_done,
  output logic [2:0]  count
);

  logic [63:0] entry [RESULT_DEPTH];
  logic [RESULT_DEPTH-1:0] stays;
  logic [2:0] offer_index;
  logic [2:0] offer_count;
  logic taken;

  // Entries that stay ahead of the new word
  always_comb begin
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      stays[k] = (3'(k) < count) && (entry[k] >= ins_word);
    end
  end

  // Sorted insertion
  logic table_clk;

  ssb_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (ins_valid | clear),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        entry[k] <= '0;
      end
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (ins_valid) begin
      for (int k = 0; k < RESULT_DEPTH; k++) begin
        if (!stays[k]) begin
          if (k == 0) begin
            entry[k] <= ins_word;
          end else if (stays[k-1]) begin
            entry[k] <= ins_word;
          end else begin
            entry[k] <= entry[k-1];
          end
        end
      end
      if (count < 3'(RESULT_DEPTH)) begin
        count <= count + 3'd1;
      end
    end
  end

  // Offer
  assign taken = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_done <= 1'b0;
    end else begin
      offer_done <= taken & cand_last;
    end
  end

  // cand_ready stays off the gate's enable because it has no pin register
  logic offer_clk;

  ssb_clock_gate u_offer_gate (
    .clk      (clk),
    .enable   (offer | cand_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
      cand_last <= 1'b0;
      offer_index <= '0;
      offer_count <= '0;
    end else if (taken) begin
      if (cand_last) begin
        cand_valid <= 1'b0;
        cand_last <= 1'b0;
      end else begin
        cand_data <= entry[offer_index[1:0]];
        cand_last <= (offer_index == offer_count - 3'd1);
        offer_index <= offer_index + 3'd1;
      end
    end else if (offer && !cand_valid) begin
      cand_valid <= 1'b1;
      offer_count <= count;
      offer_index <= 3'd1;
      if (count == 3'd0) begin
        cand_data <= EMPTY_WORD;
        cand_last <= 1'b1;
      end else begin
        cand_data <= entry[0];
        cand_last <= (count == 3'd1);
      end
    end
  end

endmodule
