// Self-checking testbench of one ssb_part copy
`timescale 1ns/1ps

module ssb_part_tb;

  import ssb_pkg::*;

  // Copy registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_PEAK_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_CAPTURE_THRESHOLD = 8'h03;
  localparam logic [7:0] REG_PEAK_INDEX = 8'h04;
  localparam logic [7:0] REG_PEAK_DATA = 8'h05;
  localparam logic [7:0] REG_BLOCKS = 8'h06;
  localparam logic [7:0] REG_CAPTURES = 8'h07;
  localparam logic [7:0] REG_PSS_CYCLES = 8'h08;
  localparam logic [7:0] REG_SSS_CYCLES = 8'h09;
  localparam logic [7:0] REG_DMRS_CYCLES = 8'h0A;
  localparam logic [7:0] REG_IGNORED = 8'h0B;
  localparam logic [7:0] REG_LANES = 8'h0C;
  localparam logic [7:0] REG_PERIOD = 8'h0D;
  localparam int REGISTER_COUNT = 14;

  // Case parameter lines
  localparam int P_SAMPLES = 0;
  localparam int P_GAP = 1;
  localparam int P_WINDOW = 2;
  localparam int P_STEP = 3;
  localparam int P_PEAK_THRESHOLD = 4;
  localparam int P_CAPTURE_THRESHOLD = 5;
  localparam int P_RESULTS = 6;
  localparam int P_PEAKS = 7;
  localparam int P_START_SAMPLE = 8;
  localparam int P_PERIOD = 9;
  localparam int P_REQUEST_ENTRY = 10;
  localparam int P_REQUEST_SAMPLE = 11;
  localparam int P_REQUEST_RESULTS = 12;
  localparam int P_PSS_CYCLES_MAX = 13;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_WORDS = 16;
  localparam logic [31:0] UNREAD = 32'hDEAD_BEEF;

  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT = 64;
  localparam int BIST_OPERATIONS = 2 * 10 * 256;
  localparam int BIST_LIMIT = 40000;
  localparam int DMRS_LIMIT = 4000;
  localparam int SAMPLE_GAP = 32;
  localparam int PSS_BLOCK_BUDGET = 70833;
  localparam int STOPPED_OFFER_LIMIT = 150000;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [2:0] part_id;
  logic [31:0] iq_data;
  logic iq_valid;
  logic seq_valid;
  logic [1:0] seq_op;
  logic [15:0] seq_arg;
  logic seq_busy;
  logic [63:0] cand_data;
  logic cand_valid;
  logic cand_ready;
  logic cand_last;
  logic [255:0] llr_in_data;
  logic llr_in_valid;
  logic [255:0] llr_out_data;
  logic llr_out_valid;
  logic [47:0] ring_in_data;
  logic ring_in_valid;
  logic [47:0] ring_out_data;
  logic ring_out_valid;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic [3:0] bist_fail;
  logic test_mode;
  logic scan_en;
  logic [ssb_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [ssb_pkg::SCAN_CHAINS-1:0] scan_out;

  ssb_part dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .part_id       (part_id),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .seq_valid     (seq_valid),
    .seq_op        (seq_op),
    .seq_arg       (seq_arg),
    .seq_busy      (seq_busy),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (cand_last),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_out_data  (llr_out_data),
    .llr_out_valid (llr_out_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  string test_name;
  int errors;
  int error_limit;
  bit power_up_done;

  bit finished;

  // Nothing may print after the verdict, because $finish lets the running process go on
  function automatic void note(input string message);
    if (!finished) $display("%s", message);
  endfunction

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= error_limit) begin
      finish_bench();
    end
  endfunction

  // Clocks
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid to keep the domains apart
  initial begin
    ring_clk = 1'b0;
    #3.217ns;
    forever begin
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
      #5ns;
    end
  end

  // Core-side monitor state
  int unsigned cycle;
  int rst_low_edges;
  bit offer_open;
  int offer_words;
  logic [63:0] offer_previous;
  logic [63:0] offer_queue [$];
  bit offer_last_queue [$];
  int commands_accepted;
  int commands_ignored;
  int busy_state;
  int unsigned busy_change_cycle;
  bit llr_started;
  logic [255:0] llr_last_beat;
  bit llr_data_known;
  int llr_beats_in;
  int llr_beats_out;
  int bist_start_cycle;
  int bist_done_cycle;

  localparam int BUSY_IDLE = 0;
  localparam int BUSY_RISING = 1;
  localparam int BUSY_HIGH = 2;
  localparam int BUSY_FALLING = 3;

  function automatic bit valid_cfo(input logic [2:0] cfo);
    return cfo == 3'd0 || cfo == 3'd1 || cfo == 3'd2 || cfo == 3'd6 || cfo == 3'd7;
  endfunction

  function automatic void check_result_word(input logic [63:0] word);
    if (word === EMPTY_WORD) begin
      return;
    end
    if (word[5:0] !== 6'd0) begin
      fail($sformatf("result word %h has bits 5:0 set", word));
    end
    if (word[47:38] > 10'd1007) begin
      fail($sformatf("result word %h has N_ID above 1007", word));
    end
    if (!valid_cfo(word[17:15])) begin
      fail($sformatf("result word %h has CFO bin outside -2..2", word));
    end
    if (word[14:12] !== part_id) begin
      fail($sformatf("result word %h carries part_id %0d, not %0d", word, word[14:12], part_id));
    end
  endfunction

  // Inputs change only at falling edges, so the rising edge sees what the DUT takes
  logic edge_rst_n;
  logic edge_seq_valid;
  logic [1:0] edge_seq_op;
  logic edge_cand_ready;
  logic edge_bist_start;
  logic edge_llr_valid;
  logic [255:0] edge_llr_data;

  always @(posedge clk) begin : core_sampler
    cycle++;
    edge_rst_n = rst_n;
    edge_seq_valid = seq_valid;
    edge_seq_op = seq_op;
    edge_cand_ready = cand_ready;
    edge_bist_start = bist_start;
    edge_llr_valid = llr_in_valid;
    edge_llr_data = llr_in_data;
  end

  // Outputs are read at falling edges, against their values of the cycle before
  logic previous_valid;
  logic [63:0] previous_data;
  logic previous_last;
  logic previous_busy;

  always @(negedge clk) begin : core_monitor
    rst_low_edges = (edge_rst_n === 1'b0) ? rst_low_edges + 1 : 0;

    // Quiet outputs in reset, after the pin register and the output flop
    if (rst_low_edges >= 2) begin
      if (cand_valid !== 1'b0) fail("cand_valid not low in rst_n reset");
      if (seq_busy !== 1'b0) fail("seq_busy not low in rst_n reset");
      if (bist_done !== 1'b0) fail("bist_done not low in rst_n reset");
    end

    if (power_up_done) begin
      if ($isunknown({cand_valid, seq_busy, bist_done, llr_out_valid})) begin
        fail("control output unknown after reset");
      end
      if (cand_valid === 1'b1 && $isunknown({cand_data, cand_last})) begin
        fail("cand_data or cand_last unknown while valid");
      end

      // Offers abort in reset
      if (edge_rst_n !== 1'b1) begin
        offer_open = 1'b0;
        offer_words = 0;
        busy_state = BUSY_IDLE;
        busy_change_cycle = cycle;
      end else begin
        // cand_ holds under back-pressure
        if (previous_valid === 1'b1 && edge_cand_ready !== 1'b1
            && (cand_valid !== 1'b1 || cand_data !== previous_data || cand_last !== previous_last)) begin
          fail($sformatf("cand_ changed under back-pressure: %h last %b valid %b, held %h last %b",
                         cand_data, cand_last, cand_valid, previous_data, previous_last));
        end

        // Offered words
        if (previous_valid === 1'b1 && edge_cand_ready === 1'b1) begin
          if (!offer_open) begin
            fail($sformatf("cand_ word %h taken with no command in progress", previous_data));
          end else begin
            check_result_word(previous_data);
            if (offer_words > 0 && previous_data > offer_previous) begin
              fail($sformatf("offer out of order: %h after %h", previous_data, offer_previous));
            end
            if (previous_data === EMPTY_WORD && (offer_words > 0 || previous_last !== 1'b1)) begin
              fail("empty word not alone in its offer");
            end
            offer_previous = previous_data;
            offer_words++;
            offer_queue.push_back(previous_data);
            offer_last_queue.push_back(previous_last);
            if (previous_last === 1'b1) begin
              offer_open = 1'b0;
              offer_words = 0;
              busy_state = BUSY_FALLING;
              busy_change_cycle = cycle;
            end
          end
        end

        // seq_ handshake; op 3 is no command
        if (edge_seq_valid === 1'b1 && previous_busy !== 1'b0) begin
          if (commands_ignored < 65535) commands_ignored++;
        end else if (edge_seq_valid === 1'b1 && edge_seq_op != 2'd3) begin
          commands_accepted++;
          offer_open = 1'b1;
          offer_words = 0;
          busy_state = BUSY_RISING;
          busy_change_cycle = cycle;
        end

        // seq_busy follows the command until its last word is taken
        case (busy_state)
          BUSY_IDLE: if (seq_busy !== 1'b0) fail("seq_busy high with no command in progress");
          BUSY_RISING: begin
            if (cycle - busy_change_cycle >= 1) begin
              if (seq_busy !== 1'b1) fail("seq_busy not raised after a command");
              busy_state = BUSY_HIGH;
            end
          end
          BUSY_HIGH: if (seq_busy !== 1'b1) fail("seq_busy fell before the last word was taken");
          BUSY_FALLING: begin
            if (cycle - busy_change_cycle >= 1) begin
              if (seq_busy !== 1'b0) fail("seq_busy still high after the last word was taken");
              busy_state = BUSY_IDLE;
            end
          end
          default: ;
        endcase
      end

      // BIST done
      if (edge_bist_start === 1'b1) bist_start_cycle = cycle;
      if (bist_done === 1'b1 && bist_done_cycle < 0) bist_done_cycle = cycle;
    end
    previous_valid = cand_valid;
    previous_data = cand_data;
    previous_last = cand_last;
    previous_busy = seq_busy;

    // LLR stage: one cycle, every beat, data held between beats
    if (llr_started) begin
      if (llr_out_valid !== edge_llr_valid) begin
        fail($sformatf("llr_out_valid %b, expected %b", llr_out_valid, edge_llr_valid));
      end else if (edge_llr_valid && llr_out_data !== edge_llr_data) begin
        fail("llr_out_data differs from the beat of the previous cycle");
      end else if (!edge_llr_valid && llr_data_known && llr_out_data !== llr_last_beat) begin
        fail("llr_out_data changed without a beat");
      end
      if (llr_out_valid === 1'b1) llr_beats_out++;
    end
    if (!$isunknown(edge_llr_valid)) begin
      llr_started = 1'b1;
    end
    if (edge_llr_valid === 1'b1) begin
      llr_last_beat = edge_llr_data;
      llr_data_known = 1'b1;
      llr_beats_in++;
    end
  end

  // Ring-side monitor state
  int unsigned ring_cycle;
  int ring_rst_low_edges;
  logic [47:0] ring_frame_queue [$];
  int unsigned ring_frame_cycle [$];
  int unsigned ring_sent_cycle;

  logic edge_ring_rst_n;

  always @(posedge ring_clk) begin : ring_sampler
    ring_cycle++;
    edge_ring_rst_n = ring_rst_n;
    if (ring_in_valid === 1'b1) begin
      ring_sent_cycle = ring_cycle;
    end
  end

  always @(negedge ring_clk) begin : ring_monitor
    ring_rst_low_edges = (edge_ring_rst_n === 1'b0) ? ring_rst_low_edges + 1 : 0;
    if (ring_rst_low_edges >= 2 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not low in ring_rst_n reset");
    end
    if (power_up_done) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after reset");
      if (ring_out_valid === 1'b1) begin
        ring_frame_queue.push_back(ring_out_data);
        ring_frame_cycle.push_back(ring_cycle);
      end
    end
  end

  // Random LLR beats in every run
  int llr_valid_percent;
  bit llr_manual;

  initial begin
    llr_in_valid = 1'b0;
    llr_in_data = '0;
    forever begin
      @(negedge clk);
      if (!llr_manual) begin
        llr_in_valid <= ($urandom_range(99) < llr_valid_percent);
        llr_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Candidate back-pressure
  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;
  int ready_mode;
  int ready_percent;

  initial begin
    cand_ready = 1'b0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_LOW: cand_ready <= 1'b0;
        READY_HIGH: cand_ready <= 1'b1;
        default: cand_ready <= ($urandom_range(99) < ready_percent);
      endcase
    end
  end

  // Watchdog
  real watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 3000.0;
    end
    #(watchdog_us * 1us);
    fail("watchdog expired");
    finish_bench();
  end

  // Core-side drivers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic apply_ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // Drives one command for one cycle from the current falling edge
  task automatic drive_command(input logic [1:0] op, input logic [15:0] arg, output bit accepted);
    accepted = seq_busy === 1'b0;
    seq_valid <= 1'b1;
    seq_op <= op;
    seq_arg <= arg;
    @(negedge clk);
    seq_valid <= 1'b0;
    seq_op <= 2'($urandom);
    seq_arg <= 16'($urandom);
  endtask

  task automatic send_command(input logic [1:0] op, input logic [15:0] arg, input string what);
    bit accepted;
    @(negedge clk);
    drive_command(op, arg, accepted);
    if (!accepted) fail($sformatf("%s not taken: seq_busy high", what));
  endtask

  function automatic logic [15:0] start_arg(input int window, input int step);
    return {9'(window), 7'(step)};
  endfunction

  // Waits for the next complete offer and returns its words
  task automatic wait_offer(input int timeout_cycles, output logic [63:0] words [$], output bit got);
    int waited;
    bit last;
    words = {};
    got = 1'b0;
    waited = 0;
    while (waited < timeout_cycles) begin
      if (offer_last_queue.size() > 0) begin
        foreach (offer_last_queue[i]) begin
          if (offer_last_queue[i]) begin
            got = 1'b1;
            break;
          end
        end
      end
      if (got) break;
      @(negedge clk);
      waited++;
    end
    if (!got) return;
    last = 1'b0;
    while (!last) begin
      words.push_back(offer_queue.pop_front());
      last = offer_last_queue.pop_front();
    end
  endtask

  task automatic expect_empty_offer(input string what);
    logic [63:0] words [$];
    bit got;
    wait_offer(20000, words, got);
    if (!got) begin
      fail($sformatf("%s: no offer", what));
    end else if (words.size() != 1 || words[0] !== EMPTY_WORD) begin
      fail($sformatf("%s: offer of %0d words, first %h, expected the empty word alone", what, words.size(), words[0]));
    end
  endtask

  // Ring driver, acting as the control processor
  function automatic logic [3:0] own_node();
    return 4'(8 + part_id);
  endfunction

  function automatic logic [47:0] make_frame(input logic write, input logic [3:0] node,
                                             input logic [7:0] address, input logic [31:0] data);
    return {write, 1'b0, node, 2'b00, address, data};
  endfunction

  task automatic ring_send(input logic [47:0] frame);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= {$urandom, $urandom};
  endtask

  task automatic ring_receive(input int timeout_cycles, output logic [47:0] frame,
                              output int latency, output bit got);
    int waited;
    got = 1'b0;
    waited = 0;
    while (ring_frame_queue.size() == 0 && waited < timeout_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_frame_queue.size() == 0) return;
    got = 1'b1;
    frame = ring_frame_queue.pop_front();
    latency = int'(ring_frame_cycle.pop_front() - ring_sent_cycle) + 1;
  endtask

  int ring_latency_max;
  int ring_latency_min;
  bit ring_lock;

  // Mask of the bits that each register may set
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_ID, REG_PEAK_THRESHOLD, REG_CAPTURE_THRESHOLD: return 32'hFFFF_FFFF;
      REG_PSS_CYCLES, REG_SSS_CYCLES, REG_DMRS_CYCLES: return 32'hFFFF_FFFF;
      REG_STATUS: return 32'h0007_7F7F;
      REG_PEAK_INDEX: return 32'h0000_003F;
      REG_PEAK_DATA: return 32'h0FFF_FFFF;
      REG_BLOCKS, REG_CAPTURES, REG_IGNORED: return 32'h0000_FFFF;
      REG_LANES: return 32'hFFFF_FFFF;
      REG_PERIOD: return 32'h0001_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [47:0] frame;
    logic [47:0] answer;
    int latency;
    bit got;
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
    if (ring_frame_queue.size() != 0) begin
      fail($sformatf("unexpected frame %h at ring_out_", ring_frame_queue[0]));
      ring_frame_queue = {};
      ring_frame_cycle = {};
    end
    frame = make_frame(write, own_node(), address, data);
    ring_send(frame);
    ring_receive(RING_TIMEOUT, answer, latency, got);
    value = 32'hx;
    ring_lock = 1'b0;
    if (!got) begin
      fail($sformatf("ring %s of register %h not answered", write ? "write" : "read", address));
      return;
    end
    if (answer[47] !== write || answer[46] !== 1'b1 || answer[45:42] !== own_node()
        || answer[41:40] !== 2'b00 || answer[39:32] !== address || (write && answer[31:0] !== data)) begin
      fail($sformatf("ring answer %h to frame %h", answer, frame));
    end
    if ((answer[31:0] & ~register_mask(address)) !== 32'd0 && !write) begin
      fail($sformatf("register %h reads %h with unused bits set", address, answer[31:0]));
    end
    if (latency > ring_latency_max) ring_latency_max = latency;
    if (latency < ring_latency_min) ring_latency_min = latency;
    value = answer[31:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'($urandom), value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // Frames for other nodes pass untouched, through one or two registers
  task automatic check_pass_through(input logic [3:0] node);
    logic [47:0] frame;
    logic [47:0] answer;
    int latency;
    bit got;
    frame = {1'($urandom), 1'b0, node, 2'b00, 8'($urandom), 32'($urandom)};
    ring_send(frame);
    ring_receive(RING_TIMEOUT, answer, latency, got);
    if (!got) begin
      fail($sformatf("frame %h for node %0d not passed on", frame, node));
    end else if (answer !== frame || latency < 1 || latency > 2) begin
      fail($sformatf("frame %h for node %0d came out as %h after %0d ring cycles", frame, node, answer, latency));
    end
  endtask

  // Power-up: both resets at their minimum lengths, overlapping in a random order
  task automatic power_up();
    int core_delay;
    int ring_delay;
    core_delay = $urandom_range(40);
    ring_delay = $urandom_range(4);
    fork
      begin
        repeat (core_delay) @(negedge clk);
        apply_reset(RESET_CYCLES);
      end
      begin
        repeat (ring_delay) @(negedge ring_clk);
        apply_ring_reset(RING_RESET_CYCLES);
      end
    join
    repeat (2) @(negedge ring_clk);
    @(negedge clk);
    ring_frame_queue = {};
    ring_frame_cycle = {};
    offer_queue = {};
    offer_last_queue = {};
    busy_state = BUSY_IDLE;
    power_up_done = 1'b1;
  endtask

  // Test cases of the reference model
  logic [31:0] params [0:21];
  logic [31:0] samples [0:MAX_SAMPLES-1];
  logic [63:0] expected_results [0:MAX_WORDS-1];
  logic [63:0] expected_request [0:MAX_WORDS-1];
  logic [27:0] expected_peaks [0:PEAK_DEPTH-1];
  string case_name;
  bit case_loaded;
  logic [63:0] table_words [$];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[i]) params[i] = UNREAD;
    $readmemh({folder, "params.hex"}, params);
    case_loaded = params[P_PSS_CYCLES_MAX] !== UNREAD && params[P_PSS_CYCLES_MAX] !== 32'hx;
    if (!case_loaded) begin
      fail($sformatf("case %s: params.hex missing or short", name));
      finish_bench();
    end
    if (params[P_SAMPLES] > MAX_SAMPLES || params[P_RESULTS] > MAX_WORDS || params[P_PEAKS] > PEAK_DEPTH
        || params[P_REQUEST_RESULTS] > MAX_WORDS || params[P_GAP] < 32) begin
      fail($sformatf("case %s: parameters out of the bench's range", name));
      finish_bench();
    end
    if (params[P_SAMPLES] == 0 || params[P_RESULTS] == 0) begin
      fail($sformatf("case %s: no samples or no result words", name));
      finish_bench();
    end
    samples[params[P_SAMPLES] - 1] = UNREAD;
    $readmemh({folder, "iq.hex"}, samples);
    expected_results[params[P_RESULTS] - 1] = {UNREAD, UNREAD};
    $readmemh({folder, "results.hex"}, expected_results);
    if (params[P_PEAKS] > 0) begin
      expected_peaks[params[P_PEAKS] - 1] = UNREAD[27:0];
      $readmemh({folder, "peaks.hex"}, expected_peaks);
    end
    if (params[P_REQUEST_ENTRY] != 32'hFFFF && params[P_REQUEST_RESULTS] > 0) begin
      expected_request[params[P_REQUEST_RESULTS] - 1] = {UNREAD, UNREAD};
      $readmemh({folder, "results_req.hex"}, expected_request);
    end
    if (samples[params[P_SAMPLES] - 1] === UNREAD || expected_results[params[P_RESULTS] - 1] === {UNREAD, UNREAD}
        || (params[P_PEAKS] > 0 && expected_peaks[params[P_PEAKS] - 1] === UNREAD[27:0])
        || (params[P_REQUEST_ENTRY] != 32'hFFFF && params[P_REQUEST_RESULTS] > 0
            && expected_request[params[P_REQUEST_RESULTS] - 1] === {UNREAD, UNREAD})) begin
      fail($sformatf("case %s: a data file is missing or short", name));
      finish_bench();
    end
    note($sformatf("case %s: %0d samples every %0d cycles, %0d blocks, step %0d, %0d results, %0d peaks",
             name, params[P_SAMPLES], params[P_GAP], params[P_WINDOW], params[P_STEP],
             params[P_RESULTS], params[P_PEAKS]));
  endtask

  task automatic configure_case();
    write_register(REG_PEAK_THRESHOLD, params[P_PEAK_THRESHOLD]);
    write_register(REG_CAPTURE_THRESHOLD, params[P_CAPTURE_THRESHOLD]);
    write_register(REG_PERIOD, params[P_PERIOD]);
    expect_register(REG_PEAK_THRESHOLD, params[P_PEAK_THRESHOLD], "case set-up");
    expect_register(REG_CAPTURE_THRESHOLD, params[P_CAPTURE_THRESHOLD], "case set-up");
    expect_register(REG_PERIOD, params[P_PERIOD] & 32'h0001_FFFF, "case set-up");
  endtask

  // Plays samples first..N-1 with START and CAPTURE in the middle of the gap before their sample
  bit start_taken;
  bit request_taken;
  int reset_sample;

  task automatic play_samples(input int first, input bit with_start);
    int gap;
    int command_slot;
    bit accepted;
    gap = int'(params[P_GAP]);
    command_slot = gap / 2;
    for (int n = first; n < int'(params[P_SAMPLES]); n++) begin
      if (n == reset_sample) return;
      for (int c = 0; c < gap; c++) begin
        @(negedge clk);
        if (c == gap - 1) begin
          iq_valid <= 1'b1;
          iq_data <= samples[n];
        end else begin
          iq_valid <= 1'b0;
          iq_data <= $urandom;
        end
        if (c == command_slot && with_start && n == int'(params[P_START_SAMPLE])) begin
          drive_command(SEQ_START, start_arg(int'(params[P_WINDOW]), int'(params[P_STEP])), accepted);
          c++;
          iq_valid <= 1'b0;
          if (!accepted) fail($sformatf("case %s: START not taken", case_name));
          start_taken = 1'b1;
        end else if (c == command_slot && n == int'(params[P_REQUEST_SAMPLE])
                     && params[P_REQUEST_ENTRY] != 32'hFFFF) begin
          drive_command(SEQ_CAPTURE, 16'(params[P_REQUEST_ENTRY]), accepted);
          c++;
          iq_valid <= 1'b0;
          if (!accepted) fail($sformatf("case %s: CAPTURE not taken, the copy is still busy", case_name));
          request_taken = 1'b1;
        end
      end
    end
    @(negedge clk);
    iq_valid <= 1'b0;
  endtask

  function automatic int count_results(input logic [63:0] words [$]);
    if (words.size() == 1 && words[0] === EMPTY_WORD) return 0;
    return words.size();
  endfunction

  task automatic compare_offer(input string what, input logic [63:0] words [$], input int count, input bit request);
    logic [63:0] expected;
    if (words.size() != count) begin
      fail($sformatf("case %s, %s: %0d words offered, expected %0d", case_name, what, words.size(), count));
    end
    foreach (words[i]) begin
      expected = request ? expected_request[i] : expected_results[i];

      // The model writes part_id 0 into its words
      if (expected !== EMPTY_WORD) expected[14:12] = part_id;
      if (i < count && words[i] !== expected) begin
        fail($sformatf("case %s, %s: word %0d is %h, expected %h", case_name, what, i, words[i], expected));
      end else begin
        note($sformatf("case %s, %s: word %0d %h", case_name, what, i, words[i]));
      end
    end
  endtask

  task automatic check_peak_list(input int window);
    logic [31:0] value;
    logic [27:0] entry;
    logic [27:0] previous;
    int count;
    count = int'(params[P_PEAKS]);
    for (int i = 0; i < count; i++) begin
      write_register(REG_PEAK_INDEX, 32'(i));
      read_register(REG_PEAK_DATA, value);
      entry = value[27:0];
      if (entry !== expected_peaks[i]) begin
        fail($sformatf("case %s: peak %0d is %h, expected %h", case_name, i, entry, expected_peaks[i]));
      end
      if (entry[21:5] >= 17'(256 * window) || entry[4:3] > 2'd2 || !valid_cfo(entry[2:0])) begin
        fail($sformatf("case %s: peak %0d %h has a field out of range", case_name, i, entry));
      end
      if (i > 0 && (entry[27:22] > previous[27:22]
                    || (entry[27:22] == previous[27:22] && entry[21:5] / 256 < previous[21:5] / 256))) begin
        fail($sformatf("case %s: peak %0d %h out of order after %h", case_name, i, entry, previous));
      end
      previous = entry;
    end
    if (count < PEAK_DEPTH) begin
      write_register(REG_PEAK_INDEX, 32'(count));
      expect_register(REG_PEAK_DATA, 32'd0, $sformatf("case %s: entry past the count", case_name));
    end
  endtask

  // Figures of the last window
  logic [31:0] pss_cycles;
  logic [31:0] sss_cycles;
  logic [31:0] dmrs_cycles;
  logic [31:0] lanes;
  logic [31:0] captures;
  logic [31:0] blocks;

  task automatic check_window_registers(input logic [63:0] words [$]);
    logic [31:0] status;
    int results;
    results = count_results(words);
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[14:8] !== 7'(params[P_PEAKS]) || status[18:16] !== 3'(results)) begin
      fail($sformatf("case %s: STATUS %h after the offer, expected idle with %0d peaks and %0d results",
                     case_name, status, params[P_PEAKS], results));
    end
    read_register(REG_BLOCKS, blocks);
    read_register(REG_CAPTURES, captures);
    read_register(REG_PSS_CYCLES, pss_cycles);
    read_register(REG_SSS_CYCLES, sss_cycles);
    read_register(REG_DMRS_CYCLES, dmrs_cycles);
    read_register(REG_LANES, lanes);
    note($sformatf("case %s: BLOCKS %0d CAPTURES %0d PSS_CYCLES %0d SSS_CYCLES %0d DMRS_CYCLES %0d",
             case_name, blocks, captures, pss_cycles, sss_cycles, dmrs_cycles));
    if (blocks == 0 || (blocks > params[P_WINDOW] && params[P_WINDOW] != 0)) begin
      fail($sformatf("case %s: BLOCKS %0d for a window of %0d", case_name, blocks, params[P_WINDOW]));
    end
    if (pss_cycles == 0 || pss_cycles > params[P_PSS_CYCLES_MAX]) begin
      fail($sformatf("case %s: PSS_CYCLES %0d, bound %0d", case_name, pss_cycles, params[P_PSS_CYCLES_MAX]));
    end
    if (captures < 32'(results)) begin
      fail($sformatf("case %s: %0d results from %0d captures", case_name, results, captures));
    end
    if (captures > 0 && (sss_cycles == 0 || dmrs_cycles == 0 || dmrs_cycles > DMRS_LIMIT)) begin
      fail($sformatf("case %s: SSS_CYCLES %0d, DMRS_CYCLES %0d after a capture", case_name, sss_cycles, dmrs_cycles));
    end
  endtask

  // ring_rst_n a few ring cycles into PEAK_DATA reads while the window inserts
  // peaks. A read that waits behind an insertion then loses its request and
  // completes on the clk side unanswered, and the next access must still get
  // its own answer.
  bit window_over;

  task automatic ring_resets_in_window();
    logic [47:0] frame;
    logic [47:0] answer;
    int attempts;
    int answered;

    attempts = 0;
    answered = 0;
    while (!window_over) begin
      while (ring_lock) @(negedge ring_clk);
      ring_lock = 1'b1;
      frame = make_frame(1'b0, own_node(), REG_PEAK_DATA, 32'd0);
      fork
        ring_send(frame);
        begin
          @(negedge ring_clk);
          repeat ($urandom_range(5, 2)) @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
          ring_rst_n <= 1'b1;
        end
      join
      repeat (2) @(negedge ring_clk);
      while (ring_frame_queue.size() > 0) begin
        answer = ring_frame_queue.pop_front();
        void'(ring_frame_cycle.pop_front());
        if (answer[47:32] !== {frame[47], 1'b1, frame[45:32]}) fail($sformatf("frame %h around ring_rst_n", answer));
        answered++;
      end
      ring_lock = 1'b0;
      expect_register(REG_ID, COPY_ID + 32'(part_id), "first access after ring_rst_n in a PEAK_DATA read");
      attempts++;
    end
    note($sformatf("case %s: ring_rst_n in %0d PEAK_DATA reads, %0d answered first", case_name, attempts, answered));
  endtask

  // One case from START to its last offer
  task automatic run_case(input string name);
    logic [63:0] words [$];
    logic [31:0] status;
    bit got;
    int timeout;
    load_case(name);
    configure_case();
    start_taken = 1'b0;
    request_taken = 1'b0;
    reset_sample = -1;
    timeout = int'(params[P_SAMPLES] * params[P_GAP]) + 300000;

    window_over = 1'b0;
    fork
      play_samples(0, 1'b1);
      if ($test$plusargs("ring_resets")) ring_resets_in_window();
      begin
        wait_offer(timeout, words, got);
        window_over = 1'b1;
        if (!got) begin
          fail($sformatf("case %s: no offer", name));
        end else begin
          if (!start_taken) fail($sformatf("case %s: offer before START", name));
          compare_offer("window", words, int'(params[P_RESULTS]), 1'b0);
          table_words = words;
          check_peak_list(int'(params[P_WINDOW]));
          check_window_registers(words);
        end

        if (params[P_REQUEST_ENTRY] != 32'hFFFF) begin
          wait_offer(timeout, words, got);
          if (!got || !request_taken) begin
            fail($sformatf("case %s: no offer after the capture request", name));
          end else begin
            compare_offer("request", words, int'(params[P_REQUEST_RESULTS]), 1'b1);
            table_words = words;
            read_register(REG_STATUS, status);
            if (status[6] !== (params[P_REQUEST_ENTRY] >= params[P_PEAKS])) begin
              fail($sformatf("case %s: STATUS %h, missed should be %0d", name, status,
                             params[P_REQUEST_ENTRY] >= params[P_PEAKS]));
            end
          end
        end
      end
    join
    note($sformatf("case %s: done at cycle %0d", name, cycle));
  endtask

  function automatic void split_names(input string text, output string names [$]);
    string current;
    names = {};
    current = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (current.len() > 0) names.push_back(current);
        current = "";
      end else begin
        current = {current, text.substr(i, i)};
      end
    end
    if (current.len() > 0) names.push_back(current);
  endfunction

  // Zero samples at the case's rate until stopped
  bit silence_on;

  task automatic play_silence();
    int gap;
    gap = case_loaded ? int'(params[P_GAP]) : SAMPLE_GAP;
    while (silence_on) begin
      repeat (gap - 1) @(negedge clk);
      iq_valid <= 1'b1;
      iq_data <= '0;
      @(negedge clk);
      iq_valid <= 1'b0;
      iq_data <= $urandom;
    end
  endtask

  // CAPTURE of a listed entry over silence. Every bin is then zero, so the
  // word is known exactly: metrics, N_ID and ibar 0 (the first of equal
  // hypotheses), the entry's timing and CFO bin. It sorts behind the words
  // already in the table. PERIOD 1 puts the next occurrence right after the
  // live sample.
  task automatic test_silent_capture(input int entry);
    logic [63:0] words [$];
    logic [63:0] expected [$];
    logic [27:0] listed;
    logic [31:0] captures_before;
    logic [31:0] status;
    bit got;

    if (entry >= int'(params[P_PEAKS])) begin
      fail($sformatf("case %s: silent capture of entry %0d, but the list has %0d", case_name, entry, params[P_PEAKS]));
      return;
    end
    listed = expected_peaks[entry];
    expected = {};
    foreach (table_words[i]) begin
      if (table_words[i] !== EMPTY_WORD) expected.push_back(table_words[i]);
    end
    expected.push_back({16'd0, 10'd0, 3'd0, listed[21:5], listed[2:0], part_id, 6'd0, 6'd0});
    expected.rsort();
    while (expected.size() > RESULT_DEPTH) void'(expected.pop_back());
    read_register(REG_CAPTURES, captures_before);
    write_register(REG_PERIOD, 32'd1);

    // The decimator's combs settle to exact zeros within a few outputs
    silence_on = 1'b1;
    fork
      play_silence();
      begin
        wait_cycles(64 * int'(params[P_GAP]));
        send_command(SEQ_CAPTURE, 16'(entry), "CAPTURE over silence");
        wait_offer(2000 * 8 * int'(params[P_GAP]), words, got);
        silence_on = 1'b0;
      end
    join

    if (!got) begin
      fail($sformatf("case %s: no offer after the silent capture of entry %0d", case_name, entry));
      return;
    end
    if (words.size() != expected.size()) begin
      fail($sformatf("case %s, silent capture: %0d words offered, expected %0d", case_name, words.size(), expected.size()));
    end
    foreach (words[i]) begin
      if (i < expected.size() && words[i] !== expected[i]) begin
        fail($sformatf("case %s, silent capture: word %0d is %h, expected %h", case_name, i, words[i], expected[i]));
      end else begin
        note($sformatf("case %s, silent capture: word %0d %h", case_name, i, words[i]));
      end
    end
    read_register(REG_STATUS, status);
    if (status[6:0] !== 7'd0 || status[18:16] !== 3'(expected.size())) begin
      fail($sformatf("case %s: STATUS %h after the silent capture, expected idle with %0d results",
                     case_name, status, expected.size()));
    end
    expect_register(REG_CAPTURES, captures_before + 32'd1, "CAPTURES after the silent capture");
    table_words = words;
  endtask

  // With PERIOD 0 an entry that lies behind the live sample never comes again
  task automatic test_stale_capture();
    logic [63:0] words [$];
    logic [31:0] status;
    logic [31:0] captures_before;
    bit got;

    read_register(REG_CAPTURES, captures_before);
    write_register(REG_PERIOD, 32'd0);
    send_command(SEQ_CAPTURE, 16'd0, "CAPTURE with PERIOD 0");
    wait_offer(20000, words, got);
    if (!got) begin
      fail("no offer after a CAPTURE with PERIOD 0");
      return;
    end
    if (words != table_words) begin
      fail($sformatf("offer of %0d words after a CAPTURE with PERIOD 0, the table held %0d", words.size(), table_words.size()));
    end
    read_register(REG_STATUS, status);
    if (status[6] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h after a CAPTURE with PERIOD 0", status));
    expect_register(REG_CAPTURES, captures_before, "CAPTURES after a CAPTURE with PERIOD 0");
  endtask

  // Decimated samples 768 to 1023 of the burst carry +/-8192 in each part, signs hashed from the index
  function automatic logic [31:0] stopped_input_sample(input int n, input bit with_burst);
    logic [31:0] hash;
    int m;
    m = n / 8;
    if (!with_burst || m < 768 || m > 1023) return 32'd0;
    hash = 32'(m) * 32'h9E37_79B1;
    return {hash[31] ? 16'sd8192 : -16'sd8192, hash[30] ? 16'sd8192 : -16'sd8192};
  endfunction

  // The input stops for good after last_sample, which completes the last
  // capture's symbol 3. The ring restarts at the sample after it although none
  // arrives, so the rest of the window is skipped and the table comes out.
  task automatic run_stopped_input(input string name, input int window, input int last_sample, input bit with_burst,
                                   input logic [63:0] expected [$], input int expected_blocks);
    logic [63:0] words [$];
    logic [31:0] status;
    int unsigned input_end;
    bit got;

    case_name = name;
    foreach (params[i]) params[i] = 32'd0;
    params[P_SAMPLES] = 32'(8 * (last_sample + 1));
    params[P_GAP] = SAMPLE_GAP;
    params[P_WINDOW] = 32'(window);
    params[P_PEAK_THRESHOLD] = 32'd1;
    params[P_RESULTS] = 32'(expected.size());
    params[P_PERIOD] = PERIOD_SAMPLES;
    params[P_REQUEST_ENTRY] = 32'hFFFF;
    params[P_REQUEST_SAMPLE] = 32'hFFFF_FFFF;
    params[P_PSS_CYCLES_MAX] = PSS_BLOCK_BUDGET;
    for (int n = 0; n < int'(params[P_SAMPLES]); n++) samples[n] = stopped_input_sample(n, with_burst);
    foreach (expected[i]) expected_results[i] = expected[i];
    note($sformatf("case %s: %0d samples every %0d cycles, %0d blocks, input stops after decimated sample %0d",
             name, params[P_SAMPLES], SAMPLE_GAP, window, last_sample));
    configure_case();

    start_taken = 1'b0;
    reset_sample = -1;
    play_samples(0, 1'b1);
    input_end = cycle;
    wait_offer(STOPPED_OFFER_LIMIT, words, got);

    // A copy that waits for samples never ends the window, so rst_n frees it for the next one
    if (!got) begin
      fail($sformatf("case %s: no offer within %0d cycles after the input stopped", name, STOPPED_OFFER_LIMIT));
      read_register(REG_STATUS, status);
      read_register(REG_BLOCKS, blocks);
      read_register(REG_CAPTURES, captures);
      note($sformatf("case %s: STATUS %h BLOCKS %0d CAPTURES %0d with no offer", name, status, blocks, captures));
      apply_reset(RESET_CYCLES);
      wait_cycles(2);
      return;
    end
    note($sformatf("case %s: offer %0d cycles after the last sample", name, cycle - input_end));
    compare_offer("window", words, expected.size(), 1'b0);
    check_peak_list(window);
    check_window_registers(words);
    if (blocks !== 32'(expected_blocks) || captures !== 32'(expected.size())) begin
      fail($sformatf("case %s: BLOCKS %0d CAPTURES %0d, expected %0d and %0d", name, blocks, captures,
                     expected_blocks, expected.size()));
    end

    wait_cycles(2000);
    if (offer_queue.size() != 0 || cand_valid !== 1'b0) fail($sformatf("case %s: a further offer", name));
    table_words = words;
  endtask

  // One capture with no sample while the ring is stopped, then two captures with
  // samples during the first stop and none during the second. The reference
  // model gives N_ID 672, ibar 0 and the metrics 0x6314 and 18 for the burst.
  // Over zeros every hypothesis ties and the first wins.
  task automatic test_stopped_input();
    logic [63:0] expected [$];

    expected = {};
    expected.push_back({16'h6314, 10'd672, 3'd0, 17'd0, 3'b110, 3'd0, 6'd18, 6'd0});
    run_stopped_input("stopped_input", 2, 1079, 1'b1, expected, 1);

    expected = {};
    expected.push_back({16'd0, 10'd0, 3'd0, 17'd1280, 3'b110, 3'd0, 6'd0, 6'd0});
    expected.push_back({16'd0, 10'd0, 3'd0, 17'd0, 3'b110, 3'd0, 6'd0, 6'd0});
    run_stopped_input("stopped_input_second", 7, 1280 + 1079, 1'b0, expected, 2);
  endtask

  task automatic run_cases();
    string text;
    string names [$];
    if (!$value$plusargs("cases=%s", text) && !$value$plusargs("case=%s", text)) begin
      fail("no +cases= given");
      return;
    end
    split_names(text, names);
    foreach (names[i]) run_case(names[i]);

    // Captures over silence of the last case's entries, filling the table
    if ($value$plusargs("silence=%s", text)) begin
      split_names(text, names);
      foreach (names[i]) test_silent_capture(names[i].atoi());
      test_stale_capture();
    end

    if ($test$plusargs("stopped_input")) test_stopped_input();
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID: return COPY_ID + 32'(part_id);
      REG_PEAK_THRESHOLD: return PEAK_THRESHOLD_RESET;
      REG_CAPTURE_THRESHOLD: return CAPTURE_THRESHOLD_RESET;
      REG_LANES: return 32'(SSS_LANES);
      REG_PERIOD: return 32'(PERIOD_SAMPLES);
      default: return 32'd0;
    endcase
  endfunction

  // Registers: reset values, read and write, unused addresses, pass-through
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] pattern;
    logic [7:0] unused [6];
    logic [7:0] writable [4];
    logic [31:0] held [4];

    writable = '{REG_PEAK_THRESHOLD, REG_CAPTURE_THRESHOLD, REG_PEAK_INDEX, REG_PERIOD};

    for (int a = 0; a < REGISTER_COUNT; a++) begin
      expect_register(8'(a), reset_value(8'(a)), "reset value");
    end
    unused = '{8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
    foreach (unused[i]) expect_register(unused[i], 32'd0, "unused address");

    // Writable registers keep their own bits, and a write leaves the others alone
    foreach (writable[i]) held[i] = reset_value(writable[i]);
    for (int round = 0; round < 4; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'd0 : $urandom;
      foreach (writable[i]) begin
        write_register(writable[i], pattern ^ 32'(writable[i]));
        held[i] = (pattern ^ 32'(writable[i])) & register_mask(writable[i]);
        foreach (writable[j]) begin
          expect_register(writable[j], held[j], $sformatf("after a write to register %h", writable[i]));
        end
      end
    end

    // Read-only registers and unused addresses ignore writes
    for (int a = 0; a < REGISTER_COUNT; a++) begin
      if (a != REG_PEAK_THRESHOLD && a != REG_CAPTURE_THRESHOLD && a != REG_PEAK_INDEX && a != REG_PERIOD) begin
        read_register(8'(a), original);
        write_register(8'(a), ~original);
        expect_register(8'(a), original, "write to a read-only register");
      end
    end
    foreach (unused[i]) begin
      write_register(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'd0, "write to an unused address");
    end
    foreach (writable[i]) begin
      expect_register(writable[i], held[i], "after writes to read-only and unused addresses");
    end

    // Other nodes' frames
    check_pass_through(4'd0);
    check_pass_through(4'(8 + (part_id ^ 3'd1)));
    check_pass_through(4'(8 + 3'(part_id + 3'd3)));
    check_pass_through(4'd5);

    // PEAK_DATA past the count of an empty list
    for (int i = 0; i < 3; i++) begin
      write_register(REG_PEAK_INDEX, 32'($urandom_range(63)));
      expect_register(REG_PEAK_DATA, 32'd0, "PEAK_DATA of an empty list");
    end
  endtask

  // Commands while busy are ignored and counted
  task automatic test_ignored();
    logic [31:0] status;
    bit accepted;
    int sent;

    // Op 3 is ignored and not counted
    repeat (3) begin
      @(negedge clk);
      drive_command(2'd3, 16'($urandom), accepted);
    end
    wait_cycles(100);
    if (offer_last_queue.size() != 0) fail("op 3 gave an offer");
    expect_register(REG_IGNORED, 32'd0, "IGNORED after op 3");
    expect_register(REG_STATUS, 32'd0, "STATUS after op 3");

    ready_mode = READY_LOW;
    send_command(SEQ_REPORT, 16'($urandom), "REPORT");
    for (int i = 0; i < 200 && cand_valid !== 1'b1; i++) @(negedge clk);
    wait_cycles(4);
    if (cand_valid !== 1'b1 || cand_data !== EMPTY_WORD || cand_last !== 1'b1) begin
      fail($sformatf("REPORT of an empty table offers %h last %b valid %b", cand_data, cand_last, cand_valid));
    end
    read_register(REG_STATUS, status);
    if (status[6:0] !== 7'b001_0001 || status[18:8] !== 11'd0) begin
      fail($sformatf("STATUS %h while offering an empty table", status));
    end

    // One of each while busy
    @(negedge clk);
    drive_command(SEQ_START, start_arg(2, 5), accepted);
    if (accepted) fail("START taken while busy");
    drive_command(SEQ_CAPTURE, 16'd0, accepted);
    if (accepted) fail("CAPTURE taken while busy");
    drive_command(SEQ_REPORT, 16'd0, accepted);
    if (accepted) fail("REPORT taken while busy");
    expect_register(REG_IGNORED, 32'd3, "IGNORED after three commands while busy");

    // Saturation at 16 bits
    sent = 0;
    @(negedge clk);
    seq_valid <= 1'b1;
    seq_op <= SEQ_REPORT;
    while (sent < 65540) begin
      @(negedge clk);
      seq_op <= 2'($urandom_range(2));
      seq_arg <= 16'($urandom);
      sent++;
    end
    seq_valid <= 1'b0;
    expect_register(REG_IGNORED, 32'h0000_FFFF, "IGNORED saturates");

    ready_mode = READY_RANDOM;
    expect_empty_offer("REPORT");
    wait_cycles(200);
    if (offer_last_queue.size() != 0) fail("ignored commands gave an offer");
    expect_register(REG_STATUS, 32'd0, "STATUS after ignored commands");
    expect_register(REG_IGNORED, 32'h0000_FFFF, "IGNORED after the offer");

    // CAPTURE of an entry that does not exist
    send_command(SEQ_CAPTURE, 16'd5, "CAPTURE");
    expect_empty_offer("CAPTURE of a missing entry");
    read_register(REG_STATUS, status);
    if (status[6] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h after CAPTURE of a missing entry", status));

    // rst_n clears the counters
    apply_reset(RESET_CYCLES);
    wait_cycles(2);
    expect_register(REG_IGNORED, 32'd0, "IGNORED after rst_n");
    expect_register(REG_STATUS, 32'd0, "STATUS after rst_n");
  endtask

  // Window lengths out of range. A START of 0 blocks searches one block. One
  // of 511 blocks must be taken and searched, but 300 blocks take too long to
  // run here, so rst_n ends it.
  task automatic test_window_limits();
    logic [63:0] words [$];
    logic [31:0] status;
    bit got;

    silence_on = 1'b1;
    fork
      play_silence();
      begin
        send_command(SEQ_START, start_arg(0, 0), "START of 0 blocks");
        wait_offer(3 * 512 * 8 * SAMPLE_GAP, words, got);
        silence_on = 1'b0;
      end
    join
    if (!got) begin
      fail("no offer after a START of 0 blocks");
    end else if (words.size() != 1 || words[0] !== EMPTY_WORD) begin
      fail($sformatf("START of 0 blocks over silence: %0d words, first %h", words.size(), words[0]));
    end
    expect_register(REG_BLOCKS, 32'd1, "BLOCKS after a START of 0 blocks");
    expect_register(REG_STATUS, 32'd0, "STATUS after a START of 0 blocks");

    send_command(SEQ_START, start_arg(511, 0), "START of 511 blocks");
    wait_cycles(50);
    read_register(REG_STATUS, status);
    if (status[1:0] !== 2'b11) fail($sformatf("STATUS %h after a START of 511 blocks", status));
    apply_reset(RESET_CYCLES);
    wait_cycles(2);
    expect_register(REG_STATUS, 32'd0, "STATUS after rst_n in a window");
  endtask

  // LLR stage through both resets
  task automatic test_llr();
    int latency;
    logic [255:0] marker;

    // Latency of one marked beat after idle
    llr_valid_percent = 0;
    wait_cycles(4);
    marker = {8{32'hA5C3_0F1E}};
    @(negedge clk);
    llr_manual = 1'b1;
    llr_in_valid <= 1'b1;
    llr_in_data <= marker;
    latency = 0;
    do begin
      @(negedge clk);
      llr_in_valid <= 1'b0;
      latency++;
    end while (latency < 20 && !(llr_out_valid === 1'b1 && llr_out_data === marker));
    llr_manual = 1'b0;
    note($sformatf("FIGURE llr_latency_cycles %0d", latency));
    if (latency != 1) fail($sformatf("LLR latency %0d cycles", latency));

    // Full and random traffic through rst_n, then ring_rst_n, then both
    llr_valid_percent = 100;
    wait_cycles(50);
    apply_reset(RESET_CYCLES);
    wait_cycles(30);
    llr_valid_percent = 60;
    apply_reset(RESET_CYCLES + 7);
    wait_cycles(30);
    llr_valid_percent = 100;
    apply_ring_reset(RING_RESET_CYCLES);
    wait_cycles(40);
    llr_valid_percent = 50;
    fork
      apply_reset(RESET_CYCLES);
      apply_ring_reset(RING_RESET_CYCLES);
    join
    wait_cycles(100);
    expect_register(REG_ID, COPY_ID + 32'(part_id), "ring after the resets");
    wait_cycles(10);
    if (llr_beats_in - llr_beats_out > 1 || llr_beats_out == 0) begin
      fail($sformatf("%0d LLR beats in, %0d out", llr_beats_in, llr_beats_out));
    end
    note($sformatf("LLR beats checked: %0d", llr_beats_out));
  endtask

  // ring_rst_n over every ring cycle of an access, then an access in the first cycle after
  task automatic sweep_ring_reset();
    logic [47:0] frame;
    logic [47:0] answer;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    int latency;
    int access_cycles;
    bit got;

    previous = 32'h1234_5678;
    write_register(REG_PEAK_THRESHOLD, previous);
    access_cycles = ring_latency_max;
    for (int k = 0; k <= access_cycles + 1; k++) begin
      written = $urandom;
      frame = make_frame(1'b1, own_node(), REG_PEAK_THRESHOLD, written);

      // k = 0 puts the reset on the frame's own cycle
      fork
        ring_send(frame);
        begin
          @(negedge ring_clk);
          repeat (k) @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        end
      join

      // The answer either came before the reset or is dropped
      got = 1'b0;
      while (ring_frame_queue.size() > 0) begin
        answer = ring_frame_queue.pop_front();
        void'(ring_frame_cycle.pop_front());
        if (got || answer !== {frame[47], 1'b1, frame[45:0]}) fail($sformatf("frame %h around ring_rst_n", answer));
        got = 1'b1;
      end

      // First ring cycle after the reset
      ring_rst_n <= 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_data <= make_frame(1'b0, own_node(), REG_PEAK_THRESHOLD, 32'd0);
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_receive(RING_TIMEOUT, answer, latency, got);
      if (!got) begin
        fail($sformatf("no answer to the access after ring_rst_n at cycle %0d of an access", k));
        continue;
      end
      value = answer[31:0];
      if (answer[47] !== 1'b0 || answer[46] !== 1'b1 || answer[39:32] !== REG_PEAK_THRESHOLD
          || (value !== written && value !== previous)) begin
        fail($sformatf("ring_rst_n at cycle %0d of a write: read %h, written %h, before %h", k, value, written, previous));
      end
      if (ring_frame_queue.size() != 0) fail("extra frame after ring_rst_n");
      previous = value;
    end
    note($sformatf("ring_rst_n swept over %0d ring cycles of a write", access_cycles + 2));
  endtask

  // rst_n over every core cycle of an access; the access waits and completes on the reset state
  task automatic sweep_core_reset();
    logic [47:0] frame;
    logic [47:0] answer;
    logic [31:0] value;
    logic [31:0] original;
    int latency;
    int span;
    bit write;
    bit got;
    bit accepted;

    span = (ring_latency_max + 2) * 11;
    for (int step = 0; step <= 2 * span + 1; step++) begin
      int k;
      k = step / 2;
      write = step[0];
      original = $urandom | 32'h8000_0000;
      write_register(REG_PEAK_THRESHOLD, original);
      frame = make_frame(write, own_node(), REG_PEAK_THRESHOLD, write ? 32'h0000_4321 : 32'd0);
      fork
        ring_send(frame);
        begin
          @(negedge ring_clk);
          repeat (k) @(negedge clk);
          rst_n <= 1'b0;
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n <= 1'b1;
          drive_command(SEQ_REPORT, 16'd0, accepted);
          if (!accepted) fail("REPORT in the first cycle after rst_n not taken");
        end
      join
      ring_receive(RING_TIMEOUT + 4, answer, latency, got);
      if (!got) begin
        fail($sformatf("access lost with rst_n at core cycle %0d of it", k));
      end else begin
        value = answer[31:0];
        if (answer[46] !== 1'b1 || answer[47] !== write || answer[39:32] !== REG_PEAK_THRESHOLD
            || (!write && value !== original && value !== PEAK_THRESHOLD_RESET)) begin
          fail($sformatf("rst_n at core cycle %0d of a %s: answer %h, before %h", k, write ? "write" : "read", answer, original));
        end
      end
      expect_empty_offer("REPORT after rst_n");
      read_register(REG_PEAK_THRESHOLD, value);
      if (write ? (value !== 32'h0000_4321 && value !== PEAK_THRESHOLD_RESET) : value !== PEAK_THRESHOLD_RESET) begin
        fail($sformatf("rst_n at core cycle %0d of a %s: PEAK_THRESHOLD %h afterwards", k, write ? "write" : "read", value));
      end
    end
    note($sformatf("rst_n swept over %0d core cycles of an access", span + 1));
  endtask

  // Minimum-length resets alone and together in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    bit accepted;
    int gap;

    expect_register(REG_ID, COPY_ID + 32'(part_id), "after power-up");
    note($sformatf("ring access takes %0d to %0d ring cycles", ring_latency_min, ring_latency_max));
    sweep_ring_reset();
    sweep_core_reset();

    // rst_n alone during a held offer, then REPORT in the first cycle after
    ready_mode = READY_LOW;
    send_command(SEQ_REPORT, 16'd0, "REPORT");
    wait_cycles(20);
    if (cand_valid !== 1'b1) fail("no offer to hold");
    apply_reset(RESET_CYCLES);
    drive_command(SEQ_REPORT, 16'd0, accepted);
    if (!accepted) fail("REPORT in the first cycle after rst_n not taken");
    ready_mode = READY_RANDOM;
    expect_empty_offer("REPORT after rst_n in an offer");

    // Both together, in both orders, with an offer held and a ring access in flight
    for (int order = 0; order < 4; order++) begin
      ready_mode = READY_LOW;
      send_command(SEQ_REPORT, 16'd0, "REPORT");
      write_register(REG_PERIOD, 32'd1000 + 32'(order));
      gap = $urandom_range(30);
      fork
        ring_send(make_frame(1'b0, own_node(), REG_PERIOD, 32'd0));
        begin
          if (order[0]) repeat (gap) @(negedge clk);
          apply_reset(RESET_CYCLES);
          drive_command(SEQ_REPORT, 16'd0, accepted);
          if (!accepted) fail("REPORT in the first cycle after rst_n not taken");
        end
        begin
          if (!order[0]) repeat (gap / 10) @(negedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
          ring_rst_n <= 1'b1;
          ring_in_valid <= 1'b1;
          ring_in_data <= make_frame(1'b0, own_node(), REG_ID, 32'd0);
          @(negedge ring_clk);
          ring_in_valid <= 1'b0;
        end
      join
      ready_mode = READY_RANDOM;
      wait_cycles(400);
      while (ring_frame_queue.size() > 1) void'(ring_frame_queue.pop_front());
      if (ring_frame_queue.size() != 1 || ring_frame_queue[0][39:32] !== REG_ID
          || ring_frame_queue[0][31:0] !== COPY_ID + 32'(part_id)) begin
        fail("no answer to the access in the first ring cycle after both resets");
      end
      ring_frame_queue = {};
      ring_frame_cycle = {};
      expect_empty_offer("REPORT after both resets");
      expect_register(REG_PERIOD, PERIOD_SAMPLES, "PERIOD after both resets");
    end
  endtask

  // rst_n in mid-search, START in the first cycle after it, then a correct result
  task automatic test_reset_search();
    string name;
    logic [63:0] words [$];
    logic [31:0] status;
    bit got;
    bit accepted;
    int start;

    if (!$value$plusargs("case=%s", name)) name = "cfo_0";
    load_case(name);
    configure_case();
    start = int'(params[P_START_SAMPLE]);
    if (!$value$plusargs("reset_sample=%d", reset_sample)) begin
      reset_sample = start + 4800;
      if (reset_sample > (start + int'(params[P_SAMPLES])) / 2) reset_sample = (start + int'(params[P_SAMPLES])) / 2;
    end

    start_taken = 1'b0;
    play_samples(0, 1'b1);
    read_register(REG_STATUS, status);
    note($sformatf("case %s: STATUS %h before rst_n at sample %0d", name, status, reset_sample));
    if (status[0] !== 1'b1) fail("copy not busy before the reset");

    // Samples go on through the reset
    reset_sample = -1;
    fork
      begin
        @(negedge clk);
        rst_n <= 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n <= 1'b1;
        drive_command(SEQ_START, start_arg(int'(params[P_WINDOW]), int'(params[P_STEP])), accepted);
        if (!accepted) fail("START in the first cycle after rst_n not taken");
      end
      begin
        repeat (RESET_CYCLES / 2) @(negedge clk);
        iq_valid <= 1'b1;
        iq_data <= $urandom;
        @(negedge clk);
        iq_valid <= 1'b0;
      end
    join
    start_taken = 1'b1;

    // The case goes on from its first sample after START; thresholds are first used at block 0
    fork
      play_samples(start, 1'b0);
      configure_case();
      begin
        wait_offer(int'(params[P_SAMPLES] * params[P_GAP]) + 300000, words, got);
        if (!got) begin
          fail($sformatf("case %s: no offer after the reset", name));
        end else begin
          compare_offer("window after rst_n", words, int'(params[P_RESULTS]), 1'b0);
          check_peak_list(int'(params[P_WINDOW]));
          check_window_registers(words);
        end
      end
    join
  endtask

  // BIST twice, then bist_en falls
  task automatic run_bist(input int round);
    int waited;
    int bist_cycles;
    @(negedge clk);
    bist_start <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b0;
    bist_done_cycle = -1;
    if (round > 0) begin
      wait_cycles(3);
      if (bist_done !== 1'b0) fail("bist_done held after a new launch");
      bist_done_cycle = -1;
    end
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_LIMIT + 1000) begin
      @(negedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done not raised");
      return;
    end
    @(negedge clk);
    bist_cycles = bist_done_cycle - bist_start_cycle;
    if (round == 0) note($sformatf("FIGURE bist_cycles %0d", bist_cycles));
    else note($sformatf("second BIST run took %0d cycles", bist_cycles));
    if (bist_fail !== 4'b0000) fail($sformatf("bist_fail %b", bist_fail));
    if (bist_cycles < BIST_OPERATIONS || bist_cycles > BIST_LIMIT) begin
      fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, BIST_OPERATIONS, BIST_LIMIT));
    end
    wait_cycles(50);
    if (bist_done !== 1'b1 || bist_fail !== 4'b0000) fail("bist_done or bist_fail changed after the run");
  endtask

  task automatic test_bist();
    bist_en <= 1'b1;
    wait_cycles(10);
    if (bist_done !== 1'b0) fail("bist_done high before a launch");
    run_bist(0);
    run_bist(1);
    @(negedge clk);
    bist_en <= 1'b0;
    wait_cycles(4);
    if (bist_done !== 1'b0) fail("bist_done held after bist_en fell");
    wait_cycles(20);
    run_cases();
  endtask

  // Sustained search with register reads going on
  task automatic test_workload();
    string name;
    logic [31:0] value;
    logic [31:0] last_blocks;
    bit reading;

    if (!$value$plusargs("case=%s", name)) name = "workload";
    reading = 1'b1;
    last_blocks = 0;
    fork
      begin
        run_case(name);
        reading = 1'b0;
      end
      begin
        wait_cycles(30000);
        while (reading) begin
          read_register(REG_BLOCKS, value);
          if (value < last_blocks && start_taken) fail($sformatf("BLOCKS fell from %0d to %0d", last_blocks, value));
          last_blocks = value;
          wait_cycles(20000);
        end
      end
    join
    note($sformatf("FIGURE pss_block_cycles %0d", pss_cycles));
    note($sformatf("FIGURE sss_cycles %0d", sss_cycles));
    note($sformatf("FIGURE sss_lanes %0d", lanes));
    if (lanes < 8 || lanes > 32 || 112 % lanes != 0) fail($sformatf("LANES %0d", lanes));
    if (captures == 0) fail("the workload made no capture");
  endtask

  // Main sequence
  initial begin
    int seed;
    int id;

    // Gate-level runs fill uninitialised variables, so every one is set here
    errors = 0;
    finished = 1'b0;
    power_up_done = 1'b0;
    cycle = 0;
    rst_low_edges = 0;
    offer_open = 1'b0;
    offer_words = 0;
    offer_previous = '0;
    offer_queue = {};
    offer_last_queue = {};
    commands_accepted = 0;
    commands_ignored = 0;
    busy_state = BUSY_IDLE;
    busy_change_cycle = 0;
    previous_valid = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    previous_busy = 1'b0;
    llr_manual = 1'b0;
    llr_started = 1'b0;
    llr_last_beat = '0;
    llr_data_known = 1'b0;
    llr_beats_in = 0;
    llr_beats_out = 0;
    ring_cycle = 0;
    ring_rst_low_edges = 0;
    ring_frame_queue = {};
    ring_frame_cycle = {};
    ring_sent_cycle = 0;
    ring_lock = 1'b0;
    start_taken = 1'b0;
    request_taken = 1'b0;
    reset_sample = -1;
    case_loaded = 1'b0;
    table_words = {};
    silence_on = 1'b0;
    window_over = 1'b0;
    pss_cycles = '0;
    sss_cycles = '0;
    dmrs_cycles = '0;
    lanes = '0;
    captures = '0;
    blocks = '0;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 10;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("part_id=%d", id)) id = 3;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    part_id = 3'(id);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    iq_data = '0;
    iq_valid = 1'b0;
    seq_valid = 1'b0;
    seq_op = '0;
    seq_arg = '0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    llr_valid_percent = 70;
    ring_latency_max = 0;
    ring_latency_min = 1000;
    bist_done_cycle = -1;
    bist_start_cycle = 0;

    note($sformatf("test %s, part_id %0d, clk period %0.3f ns", test_name, part_id, period_ns));
    power_up();
    expect_register(REG_ID, COPY_ID + 32'(part_id), "ID after power-up");

    case (test_name)
      "registers": begin
        test_registers();
        test_ignored();
        test_window_limits();
      end
      "llr": test_llr();
      "resets": test_resets();
      "reset_search": test_reset_search();
      "bist": test_bist();
      "cases": run_cases();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(100);
    if (offer_last_queue.size() != 0) fail("offer left over at the end");
    if (ring_frame_queue.size() != 0) fail("ring frame left over at the end");
    note($sformatf("ring access %0d to %0d ring cycles, %0d commands taken, %0d ignored, %0d LLR beats, cycle %0d",
             ring_latency_min, ring_latency_max, commands_accepted, commands_ignored, llr_beats_out, cycle));
    finish_bench();
  end

endmodule
