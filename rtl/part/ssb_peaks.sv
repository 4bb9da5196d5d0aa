// Sorted peak list in the 64x28 macro.
// An insertion walks the list from its last entry toward the head, reading the
// last entry in the cycle it takes the new peak. Reads and writes then
// alternate, and each write either moves the entry read two cycles earlier down
// one word or, once an entry with an equal or larger metric is found, puts the
// new peak behind it. A full list drops its last entry, or the new peak if it
// does not beat that entry.
module ssb_peaks
  import ssb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        ins_valid,
  input  logic [27:0] ins_entry,
  input  logic        rd_req,
  input  logic [5:0]  rd_index,
  output logic [6:0]  count,
  output logic        ins_busy,
  output logic        rd_valid,
  output logic [27:0] rd_data,
  output logic        peaks_ce,
  output logic        peaks_we,
  output logic [5:0]  peaks_addr,
  output logic [27:0] peaks_wdata,
  input  logic [27:0] peaks_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN_READ,
    SCAN_MOVE,
    PUT_NEW,
    READ_WAIT
  } state_t;

  state_t state;

  logic [27:0] new_entry;
  logic        pending;
  logic [27:0] pending_entry;
  logic [27:0] held;
  logic        held_valid;
  logic [6:0]  read_index;
  logic        more;
  logic [6:0]  put_index;
  logic        full;
  logic        rd_pending;
  logic [5:0]  rd_index_q;
  logic        capture;
  logic        held_smaller;
  logic        insert_go;
  logic        read_go;
  logic [27:0] insert_source;

  localparam logic [6:0] DEPTH = 7'(PEAK_DEPTH);

  assign held_smaller = held[27:22] < new_entry[27:22];
  assign insert_source = pending ? pending_entry : ins_entry;
  assign insert_go = (state == IDLE) && (pending || ins_valid);
  assign read_go = (state == IDLE) && !insert_go && rd_pending;
  assign ins_busy = (state == SCAN_READ) || (state == SCAN_MOVE) || (state == PUT_NEW) || pending;

  // Macro port
  always_comb begin
    peaks_ce = 1'b0;
    peaks_we = 1'b0;
    peaks_addr = '0;
    peaks_wdata = '0;
    case (state)
      SCAN_READ: begin
        peaks_ce = more;
        peaks_addr = read_index[5:0];
      end
      SCAN_MOVE: begin
        // The entry held at put_index - 1 moves to put_index, or the new
        // peak lands at put_index; nothing is written past the last word.
        peaks_ce = held_valid && (put_index < DEPTH);
        peaks_we = held_valid && (put_index < DEPTH);
        peaks_addr = put_index[5:0];
        peaks_wdata = held_smaller ? held : new_entry;
      end
      PUT_NEW: begin
        peaks_ce = 1'b1;
        peaks_we = 1'b1;
        peaks_addr = '0;
        peaks_wdata = new_entry;
      end
      IDLE: begin
        // An insertion reads the last entry in the cycle it is taken
        if (insert_go) begin
          peaks_ce = (count != 7'd0);
          peaks_addr = 6'(count - 7'd1);
        end else begin
          peaks_ce = read_go && ({1'b0, rd_index_q} < count);
          peaks_addr = rd_index_q;
        end
      end
      default: begin
      end
    endcase
  end

  // List clock. The capture flag needs no term of its own, because it is only
  // high in SCAN_MOVE.
  logic list_clk;

  ssb_clock_gate u_list_gate (
    .clk      (clk),
    .enable   (ins_valid || pending || clear || rd_req || rd_pending || rd_valid || state != IDLE),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(list_clk)
  );

  // Insertion
  always_ff @(posedge list_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      new_entry <= '0;
      pending <= 1'b0;
      pending_entry <= '0;
      held <= '0;
      held_valid <= 1'b0;
      read_index <= '0;
      more <= 1'b0;
      put_index <= '0;
      full <= 1'b0;
      capture <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      count <= '0;
      pending <= 1'b0;
      held_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      capture <= ((state == SCAN_READ) && more) || (insert_go && count != 7'd0);
      if (capture) begin
        held <= peaks_rdata;
      end

      if (ins_valid && (state != IDLE || pending)) begin
        pending <= 1'b1;
        pending_entry <= ins_entry;
      end

      case (state)
        IDLE: begin
          if (insert_go) begin
            new_entry <= insert_source;
            if (!ins_valid) begin
              pending <= 1'b0;
            end
            full <= (count == DEPTH);
            held_valid <= 1'b0;
            if (count == 7'd0) begin
              state <= PUT_NEW;
            end else begin
              read_index <= count - 7'd2;
              more <= (count != 7'd1);
              put_index <= count;
              state <= SCAN_MOVE;
            end
          end else if (read_go && ({1'b0, rd_index_q} < count)) begin
            state <= READ_WAIT;
          end
        end

        SCAN_READ: begin
          if (more) begin
            more <= (read_index != 7'd0);
            read_index <= read_index - 7'd1;
          end
          state <= SCAN_MOVE;
        end

        SCAN_MOVE: begin
          // The first pass has no entry held yet and only reads
          if (!held_valid) begin
            held_valid <= 1'b1;
            state <= SCAN_READ;
          end else if (held_smaller) begin
            put_index <= put_index - 7'd1;
            if (put_index == 7'd1) begin
              state <= PUT_NEW;
            end else begin
              state <= SCAN_READ;
            end
          end else begin
            if (!full) begin
              count <= count + 7'd1;
            end
            state <= IDLE;
          end
        end

        PUT_NEW: begin
          if (count != DEPTH) begin
            count <= count + 7'd1;
          end
          state <= IDLE;
        end

        READ_WAIT: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reads of one entry, after any insertion
  always_ff @(posedge list_clk) begin
    if (rst) begin
      rd_pending <= 1'b0;
      rd_index_q <= '0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= 1'b0;
      if (rd_req) begin
        rd_pending <= 1'b1;
        rd_index_q <= rd_index;
      end else if (read_go) begin
        rd_pending <= 1'b0;
      end
      if (read_go) begin
        if ({1'b0, rd_index_q} >= count) begin
          rd_data <= '0;
          rd_valid <= 1'b1;
        end
      end
      if (state == READ_WAIT) begin
        rd_data <= peaks_rdata;
        rd_valid <= 1'b1;
      end
    end
  end

endmodule
