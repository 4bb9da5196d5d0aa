// Esja-SSB top: eight search copies in a row with the shared control around them.
// The top fans the IQ stream and the sequencer's commands out to the copies in two
// register stages, merges their candidate streams into one sorted report, closes
// the register ring through every copy, and holds the TAP and the BIST controller.
module ssb_top
  import ssb_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       tck,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  input  logic [31:0]                iq_data,
  input  logic                       iq_valid,
  output logic [63:0]                rpt_data,
  output logic                       rpt_valid,
  output logic                       rpt_last,
  input  logic                       rpt_ready,
  input  logic [255:0]               llr_in_data,
  input  logic                       llr_in_valid,
  output logic [255:0]               llr_out_data,
  output logic                       llr_out_valid,
  input  logic [RING_WIDTH-1:0]      ring_in_data,
  input  logic                       ring_in_valid,
  output logic [RING_WIDTH-1:0]      ring_out_data,
  output logic                       ring_out_valid,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic rst;
  logic ring_rst;

  ssb_reset_sync u_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  ssb_reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_sync_n)
  );

  assign rst = ~core_rst_n;
  assign ring_rst = ~ring_rst_sync_n;

  // Core reset to the copies, two stages like the stream
  logic       part_rst_pipe_n;
  logic [1:0] part_rst_half_n;

  always_ff @(posedge clk) begin
    part_rst_pipe_n <= core_rst_n;
    part_rst_half_n <= {2{part_rst_pipe_n}};
  end

  // IQ pin register
  logic [31:0] iq_data_pin;
  logic        iq_valid_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      iq_data_pin <= '0;
      iq_valid_pin <= 1'b0;
    end else begin
      iq_data_pin <= iq_data;
      iq_valid_pin <= iq_valid;
    end
  end

  // IQ register for each half of the row
  logic [1:0][31:0] iq_data_half;
  logic [1:0]       iq_valid_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      iq_data_half <= '0;
      iq_valid_half <= '0;
    end else begin
      iq_data_half <= {2{iq_data_pin}};
      iq_valid_half <= {2{iq_valid_pin}};
    end
  end

  // Top registers behind ring node 0
  logic                  top_ring_valid;
  logic [RING_WIDTH-1:0] top_ring_data;
  logic                  reg_valid;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_ready;
  logic [31:0]           reg_rdata;

  ssb_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .clk           (clk),
    .rst           (rst),
    .node_id       (4'd0),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(top_ring_valid),
    .ring_out_data (top_ring_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready),
    .reg_rdata     (reg_rdata)
  );

  logic [8:0]             window_blocks;
  logic                   continuous;
  logic [COPIES-1:0][6:0] raster_step;
  logic                   command_write;
  logic [10:0]            command_data;
  logic [31:0]            seq_status;
  logic [31:0]            top_status;

  ssb_top_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ready    (reg_ready),
    .reg_rdata    (reg_rdata),
    .window_blocks(window_blocks),
    .continuous   (continuous),
    .raster_step  (raster_step),
    .command_write(command_write),
    .command_data (command_data),
    .seq_status   (top_status)
  );

  // Hypothesis sequencer; its output register is the first stage
  logic                    seq_valid;
  logic [COPIES-1:0][1:0]  seq_op;
  logic [COPIES-1:0][15:0] seq_arg;
  logic [COPIES-1:0]       copy_seq_busy;

  ssb_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .window_blocks(window_blocks),
    .continuous   (continuous),
    .raster_step  (raster_step),
    .command_write(command_write),
    .command_data (command_data),
    .copy_busy    (copy_seq_busy),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (rpt_last),
    .seq_valid    (seq_valid),
    .seq_op       (seq_op),
    .seq_arg      (seq_arg),
    .status       (seq_status)
  );

  // IQ overrun flag, SEQ_STATUS bit 2, cleared by SEQ_COMMAND bit 11
  localparam int OVERRUN_CLEAR_BIT = 11;

  logic iq_overrun;
  logic overrun_clear;

  assign overrun_clear = command_write && reg_wdata[OVERRUN_CLEAR_BIT];

  ssb_iq_overrun u_iq_overrun (
    .clk         (clk),
    .rst         (rst),
    .sample_valid(iq_valid_pin),
    .clear       (overrun_clear),
    .overrun     (iq_overrun)
  );

  assign top_status = {seq_status[31:3], iq_overrun, seq_status[1:0]};

  // Commands for each half of the row, second stage
  logic [1:0]              seq_valid_half;
  logic [COPIES-1:0][1:0]  seq_op_half;
  logic [COPIES-1:0][15:0] seq_arg_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid_half <= '0;
      seq_op_half <= '0;
      seq_arg_half <= '0;
    end else begin
      seq_valid_half <= {2{seq_valid}};
      seq_op_half <= seq_op;
      seq_arg_half <= seq_arg;
    end
  end

  // BIST controller and TAP
  logic                   bist_select;
  logic                   bist_launch;
  logic                   bist_en;
  logic                   bist_start;
  logic                   bist_status_done;
  logic [31:0]            bist_status_fail;
  logic [15:0]            bist_status_cycles;
  logic [COPIES-1:0]      copy_bist_done;
  logic [COPIES-1:0][3:0] copy_bist_fail;

  ssb_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_select(bist_select),
    .bist_launch(bist_launch),
    .bist_done  (bist_status_done),
    .bist_fail  (bist_status_fail),
    .bist_cycles(bist_status_cycles)
  );

  ssb_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst        (rst),
    .bist_select(bist_select),
    .bist_launch(bist_launch),
    .copy_done  (copy_bist_done),
    .copy_fail  (copy_bist_fail),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .done       (bist_status_done),
    .fail       (bist_status_fail),
    .cycles     (bist_status_cycles)
  );

  logic [1:0] bist_en_half;
  logic [1:0] bist_start_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en_half <= '0;
      bist_start_half <= '0;
    end else begin
      bist_en_half <= {2{bist_en}};
      bist_start_half <= {2{bist_start}};
    end
  end

  // LLR stage at the west end
  logic [COPIES:0][255:0] llr_chain_data;
  logic [COPIES:0]        llr_chain_valid;

  ssb_llr_stage u_llr_west (
    .clk          (clk),
    .scan_en      (scan_en),
    .llr_in_data  (llr_in_data),
    .llr_in_valid (llr_in_valid),
    .llr_out_data (llr_chain_data[0]),
    .llr_out_valid(llr_chain_valid[0])
  );

  // Copies, west to east
  logic [COPIES:0][RING_WIDTH-1:0] ring_chain_data;
  logic [COPIES:0]                 ring_chain_valid;
  logic [COPIES-1:0][63:0]         cand_data;
  logic [COPIES-1:0]               cand_valid;
  logic [COPIES-1:0]               cand_last;
  logic [COPIES-1:0]               cand_ready;

  assign ring_chain_data[0] = top_ring_data;
  assign ring_chain_valid[0] = top_ring_valid;

  ssb_part u_part_0 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[0]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd0),
    .iq_data       (iq_data_half[0]),
    .iq_valid      (iq_valid_half[0]),
    .seq_valid     (seq_valid_half[0]),
    .seq_op        (seq_op_half[0]),
    .seq_arg       (seq_arg_half[0]),
    .seq_busy      (copy_seq_busy[0]),
    .cand_data     (cand_data[0]),
    .cand_valid    (cand_valid[0]),
    .cand_ready    (cand_ready[0]),
    .cand_last     (cand_last[0]),
    .llr_in_data   (llr_chain_data[0]),
    .llr_in_valid  (llr_chain_valid[0]),
    .llr_out_data  (llr_chain_data[1]),
    .llr_out_valid (llr_chain_valid[1]),
    .ring_in_data  (ring_chain_data[0]),
    .ring_in_valid (ring_chain_valid[0]),
    .ring_out_data (ring_chain_data[1]),
    .ring_out_valid(ring_chain_valid[1]),
    .bist_en       (bist_en_half[0]),
    .bist_start    (bist_start_half[0]),
    .bist_done     (copy_bist_done[0]),
    .bist_fail     (copy_bist_fail[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[0*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_1 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[0]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd1),
    .iq_data       (iq_data_half[0]),
    .iq_valid      (iq_valid_half[0]),
    .seq_valid     (seq_valid_half[0]),
    .seq_op        (seq_op_half[1]),
    .seq_arg       (seq_arg_half[1]),
    .seq_busy      (copy_seq_busy[1]),
    .cand_data     (cand_data[1]),
    .cand_valid    (cand_valid[1]),
    .cand_ready    (cand_ready[1]),
    .cand_last     (cand_last[1]),
    .llr_in_data   (llr_chain_data[1]),
    .llr_in_valid  (llr_chain_valid[1]),
    .llr_out_data  (llr_chain_data[2]),
    .llr_out_valid (llr_chain_valid[2]),
    .ring_in_data  (ring_chain_data[1]),
    .ring_in_valid (ring_chain_valid[1]),
    .ring_out_data (ring_chain_data[2]),
    .ring_out_valid(ring_chain_valid[2]),
    .bist_en       (bist_en_half[0]),
    .bist_start    (bist_start_half[0]),
    .bist_done     (copy_bist_done[1]),
    .bist_fail     (copy_bist_fail[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[1*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_2 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[0]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd2),
    .iq_data       (iq_data_half[0]),
    .iq_valid      (iq_valid_half[0]),
    .seq_valid     (seq_valid_half[0]),
    .seq_op        (seq_op_half[2]),
    .seq_arg       (seq_arg_half[2]),
    .seq_busy      (copy_seq_busy[2]),
    .cand_data     (cand_data[2]),
    .cand_valid    (cand_valid[2]),
    .cand_ready    (cand_ready[2]),
    .cand_last     (cand_last[2]),
    .llr_in_data   (llr_chain_data[2]),
    .llr_in_valid  (llr_chain_valid[2]),
    .llr_out_data  (llr_chain_data[3]),
    .llr_out_valid (llr_chain_valid[3]),
    .ring_in_data  (ring_chain_data[2]),
    .ring_in_valid (ring_chain_valid[2]),
    .ring_out_data (ring_chain_data[3]),
    .ring_out_valid(ring_chain_valid[3]),
    .bist_en       (bist_en_half[0]),
    .bist_start    (bist_start_half[0]),
    .bist_done     (copy_bist_done[2]),
    .bist_fail     (copy_bist_fail[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_3 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[0]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd3),
    .iq_data       (iq_data_half[0]),
    .iq_valid      (iq_valid_half[0]),
    .seq_valid     (seq_valid_half[0]),
    .seq_op        (seq_op_half[3]),
    .seq_arg       (seq_arg_half[3]),
    .seq_busy      (copy_seq_busy[3]),
    .cand_data     (cand_data[3]),
    .cand_valid    (cand_valid[3]),
    .cand_ready    (cand_ready[3]),
    .cand_last     (cand_last[3]),
    .llr_in_data   (llr_chain_data[3]),
    .llr_in_valid  (llr_chain_valid[3]),
    .llr_out_data  (llr_chain_data[4]),
    .llr_out_valid (llr_chain_valid[4]),
    .ring_in_data  (ring_chain_data[3]),
    .ring_in_valid (ring_chain_valid[3]),
    .ring_out_data (ring_chain_data[4]),
    .ring_out_valid(ring_chain_valid[4]),
    .bist_en       (bist_en_half[0]),
    .bist_start    (bist_start_half[0]),
    .bist_done     (copy_bist_done[3]),
    .bist_fail     (copy_bist_fail[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_4 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[1]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd4),
    .iq_data       (iq_data_half[1]),
    .iq_valid      (iq_valid_half[1]),
    .seq_valid     (seq_valid_half[1]),
    .seq_op        (seq_op_half[4]),
    .seq_arg       (seq_arg_half[4]),
    .seq_busy      (copy_seq_busy[4]),
    .cand_data     (cand_data[4]),
    .cand_valid    (cand_valid[4]),
    .cand_ready    (cand_ready[4]),
    .cand_last     (cand_last[4]),
    .llr_in_data   (llr_chain_data[4]),
    .llr_in_valid  (llr_chain_valid[4]),
    .llr_out_data  (llr_chain_data[5]),
    .llr_out_valid (llr_chain_valid[5]),
    .ring_in_data  (ring_chain_data[4]),
    .ring_in_valid (ring_chain_valid[4]),
    .ring_out_data (ring_chain_data[5]),
    .ring_out_valid(ring_chain_valid[5]),
    .bist_en       (bist_en_half[1]),
    .bist_start    (bist_start_half[1]),
    .bist_done     (copy_bist_done[4]),
    .bist_fail     (copy_bist_fail[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[4*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_5 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[1]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd5),
    .iq_data       (iq_data_half[1]),
    .iq_valid      (iq_valid_half[1]),
    .seq_valid     (seq_valid_half[1]),
    .seq_op        (seq_op_half[5]),
    .seq_arg       (seq_arg_half[5]),
    .seq_busy      (copy_seq_busy[5]),
    .cand_data     (cand_data[5]),
    .cand_valid    (cand_valid[5]),
    .cand_ready    (cand_ready[5]),
    .cand_last     (cand_last[5]),
    .llr_in_data   (llr_chain_data[5]),
    .llr_in_valid  (llr_chain_valid[5]),
    .llr_out_data  (llr_chain_data[6]),
    .llr_out_valid (llr_chain_valid[6]),
    .ring_in_data  (ring_chain_data[5]),
    .ring_in_valid (ring_chain_valid[5]),
    .ring_out_data (ring_chain_data[6]),
    .ring_out_valid(ring_chain_valid[6]),
    .bist_en       (bist_en_half[1]),
    .bist_start    (bist_start_half[1]),
    .bist_done     (copy_bist_done[5]),
    .bist_fail     (copy_bist_fail[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[5*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_6 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[1]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd6),
    .iq_data       (iq_data_half[1]),
    .iq_valid      (iq_valid_half[1]),
    .seq_valid     (seq_valid_half[1]),
    .seq_op        (seq_op_half[6]),
    .seq_arg       (seq_arg_half[6]),
    .seq_busy      (copy_seq_busy[6]),
    .cand_data     (cand_data[6]),
    .cand_valid    (cand_valid[6]),
    .cand_ready    (cand_ready[6]),
    .cand_last     (cand_last[6]),
    .llr_in_data   (llr_chain_data[6]),
    .llr_in_valid  (llr_chain_valid[6]),
    .llr_out_data  (llr_chain_data[7]),
    .llr_out_valid (llr_chain_valid[7]),
    .ring_in_data  (ring_chain_data[6]),
    .ring_in_valid (ring_chain_valid[6]),
    .ring_out_data (ring_chain_data[7]),
    .ring_out_valid(ring_chain_valid[7]),
    .bist_en       (bist_en_half[1]),
    .bist_start    (bist_start_half[1]),
    .bist_done     (copy_bist_done[6]),
    .bist_fail     (copy_bist_fail[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[6*SCAN_CHAINS +: SCAN_CHAINS])
  );

  ssb_part u_part_7 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (part_rst_half_n[1]),
    .ring_rst_n    (ring_rst_sync_n),
    .part_id       (3'd7),
    .iq_data       (iq_data_half[1]),
    .iq_valid      (iq_valid_half[1]),
    .seq_valid     (seq_valid_half[1]),
    .seq_op        (seq_op_half[7]),
    .seq_arg       (seq_arg_half[7]),
    .seq_busy      (copy_seq_busy[7]),
    .cand_data     (cand_data[7]),
    .cand_valid    (cand_valid[7]),
    .cand_ready    (cand_ready[7]),
    .cand_last     (cand_last[7]),
    .llr_in_data   (llr_chain_data[7]),
    .llr_in_valid  (llr_chain_valid[7]),
    .llr_out_data  (llr_chain_data[8]),
    .llr_out_valid (llr_chain_valid[8]),
    .ring_in_data  (ring_chain_data[7]),
    .ring_in_valid (ring_chain_valid[7]),
    .ring_out_data (ring_chain_data[8]),
    .ring_out_valid(ring_chain_valid[8]),
    .bist_en       (bist_en_half[1]),
    .bist_start    (bist_start_half[1]),
    .bist_done     (copy_bist_done[7]),
    .bist_fail     (copy_bist_fail[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[7*SCAN_CHAINS +: SCAN_CHAINS])
  );

  // The layout flow stitches the top's own chains between these ports
  assign scan_out[TOP_SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  assign ring_out_data = ring_chain_data[COPIES];
  assign ring_out_valid = ring_chain_valid[COPIES];

  // LLR stage at the east end
  ssb_llr_stage u_llr_east (
    .clk          (clk),
    .scan_en      (scan_en),
    .llr_in_data  (llr_chain_data[COPIES]),
    .llr_in_valid (llr_chain_valid[COPIES]),
    .llr_out_data (llr_out_data),
    .llr_out_valid(llr_out_valid)
  );

  // Report merge tree. Streams 0 to 7 are the copies' cand_ words and
  // stream 8 + n is the output of node n, so nodes 0 to 3 take pairs of copies,
  // nodes 4 and 5 take pairs of nodes, and node 6 drives rpt_.
  logic [14:0][63:0] stream_data;
  logic [14:0]       stream_valid;
  logic [14:0]       stream_last;
  logic [14:0]       stream_ready;

  assign stream_valid[0] = cand_valid[0];
  assign stream_data[0] = cand_data[0];
  assign stream_last[0] = cand_last[0];
  assign cand_ready[0] = stream_ready[0];

  assign stream_valid[1] = cand_valid[1];
  assign stream_data[1] = cand_data[1];
  assign stream_last[1] = cand_last[1];
  assign cand_ready[1] = stream_ready[1];

  assign stream_valid[2] = cand_valid[2];
  assign stream_data[2] = cand_data[2];
  assign stream_last[2] = cand_last[2];
  assign cand_ready[2] = stream_ready[2];

  assign stream_valid[3] = cand_valid[3];
  assign stream_data[3] = cand_data[3];
  assign stream_last[3] = cand_last[3];
  assign cand_ready[3] = stream_ready[3];

  assign stream_valid[4] = cand_valid[4];
  assign stream_data[4] = cand_data[4];
  assign stream_last[4] = cand_last[4];
  assign cand_ready[4] = stream_ready[4];

  assign stream_valid[5] = cand_valid[5];
  assign stream_data[5] = cand_data[5];
  assign stream_last[5] = cand_last[5];
  assign cand_ready[5] = stream_ready[5];

  assign stream_valid[6] = cand_valid[6];
  assign stream_data[6] = cand_data[6];
  assign stream_last[6] = cand_last[6];
  assign cand_ready[6] = stream_ready[6];

  assign stream_valid[7] = cand_valid[7];
  assign stream_data[7] = cand_data[7];
  assign stream_last[7] = cand_last[7];
  assign cand_ready[7] = stream_ready[7];

  ssb_merge_node u_merge_0 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[0]),
    .a_data   (stream_data[0]),
    .a_last   (stream_last[0]),
    .a_ready  (stream_ready[0]),
    .b_valid  (stream_valid[1]),
    .b_data   (stream_data[1]),
    .b_last   (stream_last[1]),
    .b_ready  (stream_ready[1]),
    .out_valid(stream_valid[8]),
    .out_data (stream_data[8]),
    .out_last (stream_last[8]),
    .out_ready(stream_ready[8])
  );

  ssb_merge_node u_merge_1 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[2]),
    .a_data   (stream_data[2]),
    .a_last   (stream_last[2]),
    .a_ready  (stream_ready[2]),
    .b_valid  (stream_valid[3]),
    .b_data   (stream_data[3]),
    .b_last   (stream_last[3]),
    .b_ready  (stream_ready[3]),
    .out_valid(stream_valid[9]),
    .out_data (stream_data[9]),
    .out_last (stream_last[9]),
    .out_ready(stream_ready[9])
  );

  ssb_merge_node u_merge_2 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[4]),
    .a_data   (stream_data[4]),
    .a_last   (stream_last[4]),
    .a_ready  (stream_ready[4]),
    .b_valid  (stream_valid[5]),
    .b_data   (stream_data[5]),
    .b_last   (stream_last[5]),
    .b_ready  (stream_ready[5]),
    .out_valid(stream_valid[10]),
    .out_data (stream_data[10]),
    .out_last (stream_last[10]),
    .out_ready(stream_ready[10])
  );

  ssb_merge_node u_merge_3 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[6]),
    .a_data   (stream_data[6]),
    .a_last   (stream_last[6]),
    .a_ready  (stream_ready[6]),
    .b_valid  (stream_valid[7]),
    .b_data   (stream_data[7]),
    .b_last   (stream_last[7]),
    .b_ready  (stream_ready[7]),
    .out_valid(stream_valid[11]),
    .out_data (stream_data[11]),
    .out_last (stream_last[11]),
    .out_ready(stream_ready[11])
  );

  ssb_merge_node u_merge_4 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[8]),
    .a_data   (stream_data[8]),
    .a_last   (stream_last[8]),
    .a_ready  (stream_ready[8]),
    .b_valid  (stream_valid[9]),
    .b_data   (stream_data[9]),
    .b_last   (stream_last[9]),
    .b_ready  (stream_ready[9]),
    .out_valid(stream_valid[12]),
    .out_data (stream_data[12]),
    .out_last (stream_last[12]),
    .out_ready(stream_ready[12])
  );

  ssb_merge_node u_merge_5 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[10]),
    .a_data   (stream_data[10]),
    .a_last   (stream_last[10]),
    .a_ready  (stream_ready[10]),
    .b_valid  (stream_valid[11]),
    .b_data   (stream_data[11]),
    .b_last   (stream_last[11]),
    .b_ready  (stream_ready[11]),
    .out_valid(stream_valid[13]),
    .out_data (stream_data[13]),
    .out_last (stream_last[13]),
    .out_ready(stream_ready[13])
  );

  ssb_merge_node u_merge_6 (
    .clk      (clk),
    .rst      (rst),
    .a_valid  (stream_valid[12]),
    .a_data   (stream_data[12]),
    .a_last   (stream_last[12]),
    .a_ready  (stream_ready[12]),
    .b_valid  (stream_valid[13]),
    .b_data   (stream_data[13]),
    .b_last   (stream_last[13]),
    .b_ready  (stream_ready[13]),
    .out_valid(stream_valid[14]),
    .out_data (stream_data[14]),
    .out_last (stream_last[14]),
    .out_ready(stream_ready[14])
  );

  assign rpt_data = stream_data[14];
  assign rpt_valid = stream_valid[14];
  assign rpt_last = stream_last[14];
  assign stream_ready[14] = rpt_ready;

endmodule
