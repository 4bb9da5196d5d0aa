// Two-way merge of sorted candidate streams into one sorted stream.
// A head is passed on only when each input holds a head or has ended, the larger
// one first as a 64-bit unsigned number. The empty word ends an input without being
// passed on, and the node sends one empty word with last only when both inputs ended
// empty. The output register is loaded only while it is empty, so no ready path runs
// through the node.
module ssb_merge_node
  import ssb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        a_valid,
  input  logic [63:0] a_data,
  input  logic        a_last,
  output logic        a_ready,
  input  logic        b_valid,
  input  logic [63:0] b_data,
  input  logic        b_last,
  output logic        b_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  logic a_ended;
  logic b_ended;

  // Input classification
  logic a_empty;
  logic b_empty;
  logic a_head;
  logic b_head;
  logic a_drop;
  logic b_drop;

  assign a_empty = a_data == EMPTY_WORD;
  assign b_empty = b_data == EMPTY_WORD;
  assign a_head = a_valid && !a_ended && !a_empty;
  assign b_head = b_valid && !b_ended && !b_empty;
  assign a_drop = a_valid && !a_ended && a_empty;
  assign b_drop = b_valid && !b_ended && b_empty;

  // Selection
  logic decide;
  logic a_larger;
  logic take_a;
  logic take_b;
  logic both_empty;

  assign decide = !out_valid && (a_head || a_ended) && (b_head || b_ended);
  assign a_larger = a_data >= b_data;
  assign take_a = decide && a_head && (!b_head || a_larger);
  assign take_b = decide && b_head && !take_a;
  assign both_empty = decide && !a_head && !b_head;

  assign a_ready = take_a || a_drop;
  assign b_ready = take_b || b_drop;

  // End of the merged stream
  logic finish;

  assign finish = (take_a && a_last && b_ended) || (take_b && b_last && a_ended) || both_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_ended <= 1'b0;
      b_ended <= 1'b0;
    end else if (finish) begin
      a_ended <= 1'b0;
      b_ended <= 1'b0;
    end else begin
      if (a_drop || (take_a && a_last)) begin
        a_ended <= 1'b1;
      end
      if (b_drop || (take_b && b_last)) begin
        b_ended <= 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
    end else if (take_a) begin
      out_valid <= 1'b1;
      out_data <= a_data;
      out_last <= finish;
    end else if (take_b) begin
      out_valid <= 1'b1;
      out_data <= b_data;
      out_last <= finish;
    end else if (both_empty) begin
      out_valid <= 1'b1;
      out_data <= EMPTY_WORD;
      out_last <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
