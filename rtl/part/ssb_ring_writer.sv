// Input ring writer: packs four decimated samples into a grid word and holds it until the grid is free
module ssb_ring_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         stop,

  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [23:0]  sample_index,

  input  logic         grant,
  output logic         pending,
  output logic [6:0]   write_addr,
  output logic [127:0] write_data,

  output logic [23:0]  ring_fill,
  output logic [23:0]  restart_sample
);

  logic [95:0] assembly;
  logic [23:0] pending_fill;

  // Writer clock
  logic writer_clk;

  ssb_clock_gate u_writer_gate (
    .clk      (clk),
    .enable   (sample_valid | pending | restart | stop),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(writer_clk)
  );

  // Word assembly; a case rather than an indexed part-select, which one
  // translation of the RTL to simulation misreads
  always_ff @(posedge writer_clk) begin
    if (rst) begin
      assembly <= '0;
    end else if (sample_valid && !stop) begin
      case (sample_index[1:0])
        2'd0: assembly[31:0] <= sample_data;
        2'd1: assembly[63:32] <= sample_data;
        2'd2: assembly[95:64] <= sample_data;
        default: ;
      endcase
    end
  end

  // Pending word and fill level; the fill only moves once the word is in the grid
  always_ff @(posedge writer_clk) begin
    if (rst || restart) begin
      pending <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      pending_fill <= '0;
      ring_fill <= '0;
      restart_sample <= '0;
    end else begin
      if (grant) begin
        pending <= 1'b0;
        ring_fill <= pending_fill;
      end

      // While the ring is stopped, the restart point follows the next sample
      // to arrive, whether or not one arrives before the restart
      if (stop && sample_valid) begin
        restart_sample <= sample_index + 24'd1;
      end else if (stop) begin
        restart_sample <= sample_index;
      end

      if (sample_valid && !stop && (sample_index[1:0] == 2'd3)) begin
        pending <= 1'b1;
        write_addr <= sample_index[8:2];
        write_data <= {sample_data, assembly};
        pending_fill <= sample_index + 24'd1;
      end
    end
  end

endmodule
