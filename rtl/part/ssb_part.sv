// Partition top: one copy of the SSB searcher
module ssb_part
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [2:0]   part_id,

  input  logic [31:0]  iq_data,
  input  logic         iq_valid,

  input  logic         seq_valid,
  input  logic [1:0]   seq_op,
  input  logic [15:0]  seq_arg,
  output logic         seq_busy,

  output logic [63:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic         cand_last,

  input  logic [255:0] llr_in_data,
  input  logic         llr_in_valid,
  output logic [255:0] llr_out_data,
  output logic         llr_out_valid,

  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset registers

  logic rst_n_q;
  logic rst;
  logic ring_rst_n_q;
  logic ring_rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  assign ring_rst = ~ring_rst_n_q;

  // Pin registers

  logic        iq_valid_q;
  logic [31:0] iq_data_q;
  logic        seq_valid_q;
  logic [1:0]  seq_op_q;
  logic [15:0] seq_arg_q;
  logic        bist_en_q;
  logic        bist_start_q;
  logic        ring_in_valid_q;
  logic [47:0] ring_in_data_q;

  // The pin registers have no reset of their own. The logic behind them sees
  // rst one cycle after the pin, as it sees their contents, so it ignores
  // every transfer made in reset and takes the first one after it.
  always_ff @(posedge clk) begin
    iq_valid_q <= iq_valid;
    iq_data_q <= iq_data;
    seq_valid_q <= seq_valid;
    seq_op_q <= seq_op;
    seq_arg_q <= seq_arg;
    bist_en_q <= bist_en;
    bist_start_q <= bist_start;
  end

  always_ff @(posedge ring_clk) begin
    ring_in_valid_q <= ring_in_valid;
    ring_in_data_q <= ring_in_data;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Memories

  logic         bank_a_ce;
  logic         bank_a_we;
  logic [7:0]   bank_a_addr;
  logic [63:0]  bank_a_wdata;
  logic [63:0]  bank_a_rdata;
  logic         bank_b_ce;
  logic         bank_b_we;
  logic [7:0]   bank_b_addr;
  logic [63:0]  bank_b_wdata;
  logic [63:0]  bank_b_rdata;
  logic         grid_ce;
  logic         grid_we;
  logic [7:0]   grid_addr;
  logic [127:0] grid_wdata;
  logic [127:0] grid_rdata;
  logic         peaks_ce;
  logic         peaks_we;
  logic [5:0]   peaks_addr;
  logic [27:0]  peaks_wdata;
  logic [27:0]  peaks_rdata;

  logic         bist_bank_a_ce;
  logic         bist_bank_a_we;
  logic [7:0]   bist_bank_a_addr;
  logic [63:0]  bist_bank_a_wdata;
  logic         bist_bank_b_ce;
  logic         bist_bank_b_we;
  logic [7:0]   bist_bank_b_addr;
  logic [63:0]  bist_bank_b_wdata;
  logic         bist_grid_ce;
  logic         bist_grid_we;
  logic [7:0]   bist_grid_addr;
  logic [127:0] bist_grid_wdata;
  logic         bist_peaks_ce;
  logic         bist_peaks_we;
  logic [5:0]   bist_peaks_addr;
  logic [27:0]  bist_peaks_wdata;

  ssb_sram_256x64 u_bank_a (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (bank_a_ce),
    .we        (bank_a_we),
    .addr      (bank_a_addr),
    .wdata     (bank_a_wdata),
    .rdata     (bank_a_rdata),
    .bist_en   (bist_en_q),
    .bist_ce   (bist_bank_a_ce),
    .bist_we   (bist_bank_a_we),
    .bist_addr (bist_bank_a_addr),
    .bist_wdata(bist_bank_a_wdata)
  );

  ssb_sram_256x64 u_bank_b (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (bank_b_ce),
    .we        (bank_b_we),
    .addr      (bank_b_addr),
    .wdata     (bank_b_wdata),
    .rdata     (bank_b_rdata),
    .bist_en   (bist_en_q),
    .bist_ce   (bist_bank_b_ce),
    .bist_we   (bist_bank_b_we),
    .bist_addr (bist_bank_b_addr),
    .bist_wdata(bist_bank_b_wdata)
  );

  ssb_sram_256x128 u_grid (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (grid_ce),
    .we        (grid_we),
    .addr      (grid_addr),
    .wdata     (grid_wdata),
    .rdata     (grid_rdata),
    .bist_en   (bist_en_q),
    .bist_ce   (bist_grid_ce),
    .bist_we   (bist_grid_we),
    .bist_addr (bist_grid_addr),
    .bist_wdata(bist_grid_wdata)
  );

  ssb_sram_64x28 u_peaks (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (peaks_ce),
    .we        (peaks_we),
    .addr      (peaks_addr),
    .wdata     (peaks_wdata),
    .rdata     (peaks_rdata),
    .bist_en   (bist_en_q),
    .bist_ce   (bist_peaks_ce),
    .bist_we   (bist_peaks_we),
    .bist_addr (bist_peaks_addr),
    .bist_wdata(bist_peaks_wdata)
  );

  // Raster NCO and decimator

  logic        front_start;
  logic [6:0]  nco_step;
  logic        dec_valid;
  logic [31:0] dec_data;

  ssb_front u_front (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .iq_valid (iq_valid_q),
    .iq_data  (iq_data_q),
    .start    (front_start),
    .nco_step (nco_step),
    .dec_valid(dec_valid),
    .dec_data (dec_data)
  );

  // PSS search and capture

  logic        win_start;
  logic [8:0]  win_blocks;
  logic [31:0] peak_threshold;
  logic [31:0] capture_threshold;
  logic        cap_req;
  logic [23:0] cap_req_start;
  logic [1:0]  cap_req_seq;
  logic [2:0]  cap_req_cfo;
  logic        backend_done;
  logic        be_grid_ce;
  logic [7:0]  be_grid_addr;
  logic [23:0] sample_count;
  logic        peak_valid;
  logic [27:0] peak_entry;
  logic        cap_busy;
  logic        cap_done;
  logic [23:0] cap_timing;
  logic [1:0]  cap_seq;
  logic [2:0]  cap_cfo;
  logic        window_done;
  logic [31:0] pss_cycles;
  logic [15:0] blocks_count;
  logic [15:0] captures_count;

  ssb_search u_search (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .win_start        (win_start),
    .win_blocks       (win_blocks),
    .peak_threshold   (peak_threshold),
    .capture_threshold(capture_threshold),
    .cap_req          (cap_req),
    .cap_req_start    (cap_req_start),
    .cap_req_seq      (cap_req_seq),
    .cap_req_cfo      (cap_req_cfo),
    .backend_done     (backend_done),
    .be_grid_ce       (be_grid_ce),
    .be_grid_addr     (be_grid_addr),
    .sample_count     (sample_count),
    .peak_valid       (peak_valid),
    .peak_entry       (peak_entry),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .cap_timing       (cap_timing),
    .cap_seq          (cap_seq),
    .cap_cfo          (cap_cfo),
    .window_done      (window_done),
    .pss_cycles       (pss_cycles),
    .blocks_count     (blocks_count),
    .captures_count   (captures_count),
    .bank_a_ce        (bank_a_ce),
    .bank_a_we        (bank_a_we),
    .bank_a_addr      (bank_a_addr),
    .bank_a_wdata     (bank_a_wdata),
    .bank_a_rdata     (bank_a_rdata),
    .bank_b_ce        (bank_b_ce),
    .bank_b_we        (bank_b_we),
    .bank_b_addr      (bank_b_addr),
    .bank_b_wdata     (bank_b_wdata),
    .bank_b_rdata     (bank_b_rdata),
    .grid_ce          (grid_ce),
    .grid_we          (grid_we),
    .grid_addr        (grid_addr),
    .grid_wdata       (grid_wdata),
    .grid_rdata       (grid_rdata)
  );

  // SSS search and DMRS test

  logic [9:0]  nid;
  logic [2:0]  ibar;
  logic [15:0] sss_metric;
  logic [5:0]  dmrs_metric;
  logic [31:0] sss_cycles;
  logic [31:0] dmrs_cycles;

  ssb_backend u_backend (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (cap_done),
    .grid_rdata  (grid_rdata),
    .be_grid_ce  (be_grid_ce),
    .be_grid_addr(be_grid_addr),
    .done        (backend_done),
    .nid         (nid),
    .ibar        (ibar),
    .sss_metric  (sss_metric),
    .dmrs_metric (dmrs_metric),
    .sss_cycles  (sss_cycles),
    .dmrs_cycles (dmrs_cycles)
  );

  // Peak list

  logic        peaks_clear;
  logic        peak_rd_req;
  logic [5:0]  peak_rd_index;
  logic [6:0]  peak_count;
  logic        peak_ins_busy;
  logic        peak_rd_valid;
  logic [27:0] peak_rd_data;

  ssb_peaks u_peak_list (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .clear      (peaks_clear),
    .ins_valid  (peak_valid),
    .ins_entry  (peak_entry),
    .rd_req     (peak_rd_req),
    .rd_index   (peak_rd_index),
    .count      (peak_count),
    .ins_busy   (peak_ins_busy),
    .rd_valid   (peak_rd_valid),
    .rd_data    (peak_rd_data),
    .peaks_ce   (peaks_ce),
    .peaks_we   (peaks_we),
    .peaks_addr (peaks_addr),
    .peaks_wdata(peaks_wdata),
    .peaks_rdata(peaks_rdata)
  );

  // Result table

  logic        results_clear;
  logic        result_valid;
  logic [63:0] result_word;
  logic        results_offer;
  logic        offer_done;
  logic [2:0]  result_count;

  // cand_ready is the one clk input without a pin register, because the
  // table must know in the same cycle whether its word was taken.
  ssb_results u_results (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (results_clear),
    .ins_valid (result_valid),
    .ins_word  (result_word),
    .offer     (results_offer),
    .cand_ready(cand_ready),
    .cand_valid(cand_valid),
    .cand_data (cand_data),
    .cand_last (cand_last),
    .offer_done(offer_done),
    .count     (result_count)
  );

  // Commands and state of the copy

  logic [16:0] period;
  logic [6:0]  status;
  logic [15:0] ignored_count;
  logic        reg_peak_req;
  logic [5:0]  reg_peak_index;
  logic        reg_peak_valid;

  ssb_copy_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .part_id       (part_id),
    .seq_valid     (seq_valid_q),
    .seq_op        (seq_op_q),
    .seq_arg       (seq_arg_q),
    .seq_busy      (seq_busy),
    .sample_count  (sample_count),
    .cap_busy      (cap_busy),
    .cap_done      (cap_done),
    .cap_timing    (cap_timing[16:0]),
    .cap_cfo       (cap_cfo),
    .window_done   (window_done),
    .backend_done  (backend_done),
    .nid           (nid),
    .ibar          (ibar),
    .sss_metric    (sss_metric),
    .dmrs_metric   (dmrs_metric),
    .offer_done    (offer_done),
    .peak_count    (peak_count),
    .period        (period),
    .front_start   (front_start),
    .nco_step      (nco_step),
    .win_start     (win_start),
    .win_blocks    (win_blocks),
    .cap_req       (cap_req),
    .cap_req_start (cap_req_start),
    .cap_req_seq   (cap_req_seq),
    .cap_req_cfo   (cap_req_cfo),
    .peaks_clear   (peaks_clear),
    .results_clear (results_clear),
    .result_valid  (result_valid),
    .result_word   (result_word),
    .results_offer (results_offer),
    .peak_rd_req   (peak_rd_req),
    .peak_rd_index (peak_rd_index),
    .peak_rd_valid (peak_rd_valid),
    .peak_rd_data  (peak_rd_data),
    .reg_peak_req  (reg_peak_req),
    .reg_peak_index(reg_peak_index),
    .reg_peak_valid(reg_peak_valid),
    .status        (status),
    .ignored_count (ignored_count)
  );

  // Register ring

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ready;

  ssb_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .clk           (clk),
    .rst           (rst),
    .node_id       ({1'b1, part_id}),
    .ring_in_valid (ring_in_valid_q),
    .ring_in_data  (ring_in_data_q),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ready     (reg_ready)
  );

  ssb_part_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .part_id          (part_id),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ready        (reg_ready),
    .status           (status),
    .peak_count       (peak_count),
    .result_count     (result_count),
    .blocks_count     (blocks_count),
    .captures_count   (captures_count),
    .pss_cycles       (pss_cycles),
    .sss_cycles       (sss_cycles),
    .dmrs_cycles      (dmrs_cycles),
    .ignored_count    (ignored_count),
    .peak_read_req    (reg_peak_req),
    .peak_index       (reg_peak_index),
    .peak_read_valid  (reg_peak_valid),
    .peak_read_data   (peak_rd_data),
    .peak_threshold   (peak_threshold),
    .capture_threshold(capture_threshold),
    .period           (period)
  );

  // Memory BIST

  ssb_bist_engine u_bist (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bist_en     (bist_en_q),
    .bist_start  (bist_start_q),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bank_a_rdata(bank_a_rdata),
    .bank_a_ce   (bist_bank_a_ce),
    .bank_a_we   (bist_bank_a_we),
    .bank_a_addr (bist_bank_a_addr),
    .bank_a_wdata(bist_bank_a_wdata),
    .bank_b_rdata(bank_b_rdata),
    .bank_b_ce   (bist_bank_b_ce),
    .bank_b_we   (bist_bank_b_we),
    .bank_b_addr (bist_bank_b_addr),
    .bank_b_wdata(bist_bank_b_wdata),
    .grid_rdata  (grid_rdata),
    .grid_ce     (bist_grid_ce),
    .grid_we     (bist_grid_we),
    .grid_addr   (bist_grid_addr),
    .grid_wdata  (bist_grid_wdata),
    .peaks_rdata (peaks_rdata),
    .peaks_ce    (bist_peaks_ce),
    .peaks_we    (bist_peaks_we),
    .peaks_addr  (bist_peaks_addr),
    .peaks_wdata (bist_peaks_wdata)
  );

  // Pins and unit outputs without a load. The reset synchronizers that
  // test_mode bypasses are at the top, and scan_in gets its loads when the
  // chains are stitched.
  logic unused_signals;

  assign unused_signals = ^{test_mode, scan_in, cap_seq, cap_timing[23:17], peak_ins_busy};

  // LLR pass-through

  ssb_llr_stage u_llr (
    .clk          (clk),
    .scan_en      (scan_en),
    .llr_in_data  (llr_in_data),
    .llr_in_valid (llr_in_valid),
    .llr_out_data (llr_out_data),
    .llr_out_valid(llr_out_valid)
  );

endmodule
