// One hop of the register ring and its handshake to the clk side.
// A frame for this node is held in the hop while a four-phase req/ack handshake
// carries the access to the clk side, which copies the frame's fields into its
// own flops when it sees the request and raises ack once the access is done.
// The frame then leaves with the acknowledge bit set and, for a read, the
// register value. Every other frame passes on in the next ring_clk cycle.
module ssb_ring_node
  import ssb_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            node_id,

  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata,
  input  logic                  reg_ready
);

  // Ring side

  logic                  held;
  logic                  request;
  logic [RING_WIDTH-1:0] frame;
  logic                  ack_sync;
  logic                  match;
  logic                  answer;
  logic [31:0]           answer_data;
  logic [31:0]           read_data;
  logic                  ack;

  // node_id is static, and a register of its own keeps the copy's part_id
  // pins off the paths into the frame registers. It needs no reset, since
  // it holds node_id one ring_clk edge after power-up.
  logic [3:0] node_id_q;

  always_ff @(posedge ring_clk) begin
    node_id_q <= node_id;
  end

  assign match = ring_in_valid
               && ring_in_data[RING_NODE_LSB +: 4] == node_id_q
               && !ring_in_data[RING_ACK];

  assign answer = request && ack_sync;

  // read_data is held by the clk side while ack is high
  assign answer_data = frame[RING_WRITE] ? frame[31:0] : read_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!held && match) begin
        held <= 1'b1;
      end

      // A new request waits until the previous ack has fallen
      if (held && !request && !ack_sync) begin
        request <= 1'b1;
      end

      if (answer) begin
        held <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  // The ring reset leaves the frame as it is. request_sync can stay high for
  // two clk edges after a ring reset drops request, and the clk side may copy
  // the frame in that time, so it must not change under the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && !held && match) begin
      frame <= ring_in_data;
    end
  end

  // Hop register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (answer) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {frame[RING_WRITE], 1'b1, frame[45:32], answer_data};
    end else if (ring_in_valid && !match) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  ssb_sync u_ack_sync (
    .clk     (ring_clk),
    .reset   (ring_rst),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // Clk side

  logic request_sync;
  logic busy;
  logic abandoned;

  // rst does not clear this synchronizer, so that ack can finish its
  // four-phase fall through a clk-side reset (below).
  ssb_sync u_request_sync (
    .clk     (clk),
    .reset   (1'b0),
    .async_in(request),
    .sync_out(request_sync)
  );

  // The frame is stable while request is high, so its fields are copied
  // once the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (!busy && !ack && request_sync) begin
      reg_write <= frame[RING_WRITE];
      reg_addr <= frame[RING_ADDR_LSB +: 8];
      reg_wdata <= frame[31:0];
    end
  end

  // A ring reset can drop the request while the access waits for reg_ready.
  // The access still completes, but no ack is raised for it, so that a later
  // request is never answered with this one's data.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reg_valid <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (!busy && !ack && request_sync) begin
        busy <= 1'b1;
        reg_valid <= 1'b1;
        abandoned <= 1'b0;
      end

      if (busy && !request_sync) begin
        abandoned <= 1'b1;
      end

      if (reg_valid && reg_ready) begin
        busy <= 1'b0;
        reg_valid <= 1'b0;
      end
    end
  end

  // The ring side may already have seen ack when rst arrives, so rst neither
  // drops ack nor changes read_data while ack is high. An access that was
  // answered is then not carried out again after the reset, and one that
  // was not answered waits and is carried out on the reset state.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack <= 1'b0;
    end else if (!rst && reg_valid && reg_ready) begin
      ack <= !abandoned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && !ack) begin
      read_data <= '0;
    end else if (!rst && reg_valid && reg_ready) begin
      read_data <= reg_rdata;
    end
  end

endmodule
