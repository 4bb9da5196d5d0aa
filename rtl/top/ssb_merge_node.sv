// Two-way merge of sorted candidate streams into one sorted stream.
// A head is passed on only when each input holds a head or has ended, the larger
// one first as a 64-bit unsigned number. The empty word ends an input without being
// passed on, and the node sends one empty word with last only when both inputs ended
// empty. Both inputs enter through one-word registers beside the node, so the long
// wires from the inputs end in flops and the compare reads only local registers.
// The output register is loaded only while it is empty, so no ready path runs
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

  // Input registers
  logic        a_valid_q;
  logic [63:0] a_data_q;
  logic        a_last_q;
  logic        a_take;
  logic        b_valid_q;
  logic [63:0] b_data_q;
  logic        b_last_q;
  logic        b_take;

  ssb_cand_reg u_a_reg (
    .clk      (clk),
    .rst      (rst),
    .in_valid (a_valid),
    .in_data  (a_data),
    .in_last  (a_last),
    .in_ready (a_ready),
    .out_valid(a_valid_q),
    .out_data (a_data_q),
    .out_last (a_last_q),
    .out_ready(a_take)
  );

  ssb_cand_reg u_b_reg (
    .clk      (clk),
    .rst      (rst),
    .in_valid (b_valid),
    .in_data  (b_data),
    .in_last  (b_last),
    .in_ready (b_ready),
    .out_valid(b_valid_q),
    .out_data (b_data_q),
    .out_last (b_last_q),
    .out_ready(b_take)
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

  assign a_empty = a_data_q == EMPTY_WORD;
  assign b_empty = b_data_q == EMPTY_WORD;
  assign a_head = a_valid_q && !a_ended && !a_empty;
  assign b_head = b_valid_q && !b_ended && !b_empty;
  assign a_drop = a_valid_q && !a_ended && a_empty;
  assign b_drop = b_valid_q && !b_ended && b_empty;

  // Selection
  logic decide;
  logic a_larger;
  logic take_a;
  logic take_b;
  logic both_empty;

  assign decide = !out_valid && (a_head || a_ended) && (b_head || b_ended);
  assign a_larger = a_data_q >= b_data_q;
  assign take_a = decide && a_head && (!b_head || a_larger);
  assign take_b = decide && b_head && !take_a;
  assign both_empty = decide && !a_head && !b_head;

  assign a_take = take_a || a_drop;
  assign b_take = take_b || b_drop;

  // End of the merged stream
  logic finish;

  assign finish = (take_a && a_last_q && b_ended) || (take_b && b_last_q && a_ended) || both_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_ended <= 1'b0;
      b_ended <= 1'b0;
    end else if (finish) begin
      a_ended <= 1'b0;
      b_ended <= 1'b0;
    end else begin
      if (a_drop || (take_a && a_last_q)) begin
        a_ended <= 1'b1;
      end
      if (b_drop || (take_b && b_last_q)) begin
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
      out_data <= a_data_q;
      out_last <= finish;
    end else if (take_b) begin
      out_valid <= 1'b1;
      out_data <= b_data_q;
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
