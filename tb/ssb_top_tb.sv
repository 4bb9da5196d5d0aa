// Self-checking testbench of ssb_top
`timescale 1ns/1ps

module ssb_top_tb;

  // Top registers
  localparam logic [3:0] TOP_NODE = 4'd0;
  localparam logic [7:0] TOP_ID_ADDR = 8'h00;
  localparam logic [7:0] SEQ_CONTROL_ADDR = 8'h01;
  localparam logic [7:0] SEQ_COMMAND_ADDR = 8'h02;
  localparam logic [7:0] SEQ_STATUS_ADDR = 8'h03;
  localparam logic [7:0] RASTER_STEP_ADDR = 8'h08;
  localparam logic [31:0] TOP_ID_VALUE = 32'h55B0_0000;
  localparam logic [31:0] SEQ_CONTROL_RESET = 32'd300;

  // Copy registers
  localparam logic [7:0] ID_ADDR = 8'h00;
  localparam logic [7:0] STATUS_ADDR = 8'h01;
  localparam logic [7:0] PEAK_THRESHOLD_ADDR = 8'h02;
  localparam logic [7:0] CAPTURE_THRESHOLD_ADDR = 8'h03;
  localparam logic [7:0] PEAK_INDEX_ADDR = 8'h04;
  localparam logic [7:0] PEAK_DATA_ADDR = 8'h05;
  localparam logic [7:0] BLOCKS_ADDR = 8'h06;
  localparam logic [7:0] CAPTURES_ADDR = 8'h07;
  localparam logic [7:0] PSS_CYCLES_ADDR = 8'h08;
  localparam logic [7:0] SSS_CYCLES_ADDR = 8'h09;
  localparam logic [7:0] DMRS_CYCLES_ADDR = 8'h0A;
  localparam logic [7:0] IGNORED_ADDR = 8'h0B;
  localparam logic [7:0] LANES_ADDR = 8'h0C;
  localparam logic [7:0] PERIOD_ADDR = 8'h0D;
  localparam logic [31:0] COPY_ID_VALUE = 32'h55B1_0000;
  localparam logic [31:0] PEAK_THRESHOLD_RESET = 32'h0008_0000;
  localparam logic [31:0] CAPTURE_THRESHOLD_RESET = 32'h0020_0000;
  localparam logic [31:0] PERIOD_RESET = 32'd76800;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h555B_0001;
  localparam int BIST_LIMIT_CYCLES = 40000;
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;
  localparam int BIST_SLACK_CYCLES = 400;

  // Minimum reset lengths and latencies
  localparam int RST_CYCLES = 16;
  localparam int RING_RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;
  localparam int LLR_LATENCY = 10;
  localparam int SAMPLE_GAP_MIN = 32;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Case storage
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_WORDS = 256;
  localparam logic [63:0] NO_WORD = '1;
  localparam logic [31:0] NO_VALUE = '1;

  // Pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic [31:0] iq_data = '0;
  logic iq_valid = 1'b0;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire rpt_last;
  logic rpt_ready = 1'b0;
  logic [255:0] llr_in_data = '0;
  logic llr_in_valid = 1'b0;
  wire [255:0] llr_out_data;
  wire llr_out_valid;
  logic [47:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [47:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ssb_pkg::TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [ssb_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  ssb_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_ready     (rpt_ready),
    .llr_in_data   (llr_in_data),
    .llr_in_valid  (llr_in_valid),
    .llr_out_data  (llr_out_data),
    .llr_out_valid (llr_out_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real clk_period_ns = 0.941;
  int sweep_step = 4;
  int interrupt_samples = 2000;
  int replay_samples = 800;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("interrupt=%d", interrupt_samples));
    void'($value$plusargs("replay=%d", replay_samples));
  end

  // Errors and end of run
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog, moved on by the test as it plans its work
  real deadline_ns = 2.0e6;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        $display("ERROR at %0.3f ns: watchdog in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic extend_deadline(real more_ns);
    deadline_ns = $realtime + more_ns;
  endtask

  // Random numbers, one xorshift state for each process
  logic [31:0] main_state = 32'h1234_5679;
  logic [31:0] llr_state = 32'h0BAD_CAFE;
  logic [31:0] ready_state = 32'h5EED_0001;
  logic [31:0] iq_state = 32'h7777_1235;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] random_main();
    main_state = xorshift(main_state);
    return main_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_main() % (high - low + 1));
  endfunction

  initial begin
    #0;
    main_state = xorshift(32'h1234_5679 ^ seed);
    llr_state = xorshift(32'h0BAD_CAFE ^ (seed * 3));
    ready_state = xorshift(32'h5EED_0001 ^ (seed * 5));
    iq_state = xorshift(32'h7777_1235 ^ (seed * 7));
  end

  // Clocks, asynchronous to each other
  real clk_high_ns;
  real ring_phase_ns;
  real tck_phase_ns;

  initial begin
    #0;
    clk_high_ns = real'(int'(clk_period_ns * 500.0)) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #0;
    ring_phase_ns = 0.1 + real'(random_main() % 9000) / 1000.0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #0;
    tck_phase_ns = 0.3 + real'(random_main() % 19000) / 1000.0;
    #(tck_phase_ns);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  longint clk_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // TAP states
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // The TAP driver keeps its own copy of the state, free of races with the checker's
  tap_state_t driver_state = TLR;

  // Reset state seen by the checkers
  bit started = 1'b0;
  int rst_low_count = 0;
  int ring_rst_low_count = 0;

  always @(negedge clk) rst_low_count <= rst_n ? 0 : rst_low_count + 1;
  always @(negedge ring_clk) ring_rst_low_count <= ring_rst_n ? 0 : ring_rst_low_count + 1;

  // Resets at their minimum length, each released on a falling edge of its clock
  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    trst_n = 1'b0;
    repeat (TRST_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    driver_state = TLR;
  endtask

  // All three together, starting in random order and overlapping
  task automatic pulse_all_resets();
    fork
      begin
        #(real'(random_main() % 6000) / 1000.0);
        pulse_rst();
      end
      begin
        #(real'(random_main() % 6000) / 1000.0);
        pulse_ring_rst();
      end
      begin
        #(real'(random_main() % 6000) / 1000.0);
        pulse_trst();
      end
    join
  endtask

  // LLR traffic and its checker
  localparam int LLR_HISTORY = 32;
  logic llr_valid_history [0:LLR_HISTORY-1];
  logic [255:0] llr_data_history [0:LLR_HISTORY-1];
  longint llr_cycle = 0;
  longint llr_marker_cycle = -1;
  logic [255:0] llr_marker;
  int llr_latency_measured = -1;
  int llr_beats_in = 0;
  int llr_beats_out = 0;
  int llr_density = 50;

  // Two fresh words a beat, spread over the bus, keep the bench cheap next to the design
  function automatic logic [255:0] random_llr();
    logic [31:0] first;
    logic [31:0] second;
    llr_state = xorshift(llr_state);
    first = llr_state;
    llr_state = xorshift(llr_state);
    second = llr_state;
    return {first, second, ~first, second ^ 32'(llr_cycle), {first[15:0], first[31:16]}, ~second,
            first ^ second, 32'(llr_cycle)};
  endfunction

  always @(negedge clk) begin
    int slot;

    // Compare with what went in LLR_LATENCY cycles ago
    if (llr_cycle >= LLR_LATENCY + 2) begin
      slot = int'((llr_cycle - LLR_LATENCY) % LLR_HISTORY);
      if (llr_out_valid !== llr_valid_history[slot]) begin
        fail($sformatf("llr_out_valid %b, expected %b", llr_out_valid, llr_valid_history[slot]));
      end
      else if (llr_out_valid && llr_out_data !== llr_data_history[slot]) begin
        fail("llr_out_data differs from the beat sent ten cycles before");
      end
      if (llr_out_valid === 1'b1) begin
        llr_beats_out++;
      end
    end

    // Latency of the first beat, pin to pin
    if (llr_latency_measured < 0 && llr_marker_cycle >= 0 && llr_out_valid === 1'b1 &&
        llr_out_data === llr_marker) begin
      llr_latency_measured = int'(llr_cycle - llr_marker_cycle);
    end

    // Next beat: idle for the first cycles, then random
    llr_state = xorshift(llr_state);
    if (llr_cycle >= 20 && (llr_state % 100) < llr_density) begin
      llr_in_valid = 1'b1;
      llr_in_data = random_llr();
      llr_beats_in++;
      if (llr_marker_cycle < 0) begin
        llr_marker_cycle = llr_cycle;
        llr_marker = llr_in_data;
      end
    end
    else begin
      llr_in_valid = 1'b0;
      if (llr_state[31]) begin
        llr_in_data = random_llr();
      end
    end
    slot = int'(llr_cycle % LLR_HISTORY);
    llr_valid_history[slot] = llr_in_valid;
    llr_data_history[slot] = llr_in_data;
    llr_cycle++;
  end

  // Report monitor
  localparam int READY_RANDOM = 0;
  localparam int READY_LOW = 1;
  localparam int READY_HIGH = 2;

  logic [63:0] expected_words [$];
  logic [63:0] received_words [$];
  bit report_open = 1'b0;
  int reports_done = 0;
  int ready_mode = READY_RANDOM;
  bit stop_stream_on_last = 1'b0;
  bit iq_stop = 1'b0;
  bit iq_stopped = 1'b0;
  longint iq_last_cycle = -1000;
  bit rpt_hold_check = 1'b0;
  bit offered_in_stall = 1'b0;
  int samples_at_offer = 0;
  int samples_sent = 0;
  logic [63:0] rpt_data_before;
  logic rpt_last_before;

  function automatic void check_report();
    if (received_words.size() != expected_words.size()) begin
      fail($sformatf("report has %0d words, expected %0d", received_words.size(), expected_words.size()));
    end
    for (int i = 0; i < received_words.size(); i++) begin
      if (i > 0 && received_words[i] > received_words[i-1]) begin
        fail($sformatf("report word %0d %h is larger than the one before", i, received_words[i]));
      end
      if (received_words[i][5:1] != 5'd0) begin
        fail($sformatf("report word %0d %h has bits 5:1 set", i, received_words[i]));
      end
      if (received_words[i][0] && (received_words[i] != 64'h1 || received_words.size() != 1)) begin
        fail($sformatf("report word %0d %h is marked empty inside a report", i, received_words[i]));
      end
      if (i < expected_words.size() && received_words[i] !== expected_words[i]) begin
        fail($sformatf("report word %0d is %h, expected %h", i, received_words[i], expected_words[i]));
      end
    end
    $display("report %0d: %0d words checked", reports_done + 1, received_words.size());
  endfunction

  always @(negedge clk) begin
    bit ready;

    // Data and last hold under back-pressure
    if (rpt_hold_check) begin
      if (rpt_valid !== 1'b1) begin
        fail("rpt_valid fell before the word was taken");
      end
      else if (rpt_data !== rpt_data_before || rpt_last !== rpt_last_before) begin
        fail("rpt_data or rpt_last changed under back-pressure");
      end
    end

    // No report out of reset
    if (started && rst_low_count >= 2 && rpt_valid !== 1'b0) begin
      fail("rpt_valid is not low in reset");
    end
    if (started && rst_n && rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
      fail("rpt_valid is unknown");
    end

    // Ready for the next edge
    ready_state = xorshift(ready_state);
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_HIGH: ready = 1'b1;
      default: ready = (ready_state % 4) != 0;
    endcase
    if (stop_stream_on_last && rpt_valid === 1'b1 && rpt_last === 1'b1) begin
      iq_stop = 1'b1;
      if (!iq_stopped || clk_cycle - iq_last_cycle < 8) begin
        ready = 1'b0;
      end
    end
    rpt_ready = ready;

    // Word taken at the next edge
    if (rpt_valid === 1'b1 && ready) begin
      if (!report_open) begin
        fail($sformatf("report word %h when none is expected", rpt_data));
      end
      else begin
        received_words.push_back(rpt_data);
        if (rpt_last === 1'b1) begin
          check_report();
          report_open = 1'b0;
          reports_done++;
          received_words.delete();
        end
        else if (received_words.size() > MAX_WORDS) begin
          fail("report does not end");
          report_open = 1'b0;
          received_words.delete();
        end
      end
    end
    rpt_hold_check = (rpt_valid === 1'b1) && !ready;
    if (ready_mode == READY_LOW && rpt_valid === 1'b1 && !offered_in_stall) begin
      offered_in_stall = 1'b1;
      samples_at_offer = samples_sent;
    end
    rpt_data_before = rpt_data;
    rpt_last_before = rpt_last;
  end

  task automatic expect_report(input logic [63:0] words [0:MAX_WORDS-1], input int length);
    expected_words.delete();
    for (int i = 0; i < length; i++) begin
      expected_words.push_back(words[i]);
    end
    received_words.delete();
    report_open = 1'b1;
  endtask

  task automatic wait_report(real timeout_ns);
    real until_ns;
    until_ns = $realtime + timeout_ns;
    while (report_open && $realtime < until_ns) begin
      wait_clk(64);
    end
    if (report_open) begin
      fail($sformatf("report did not end within %0.0f ns (%0d words so far)", timeout_ns, received_words.size()));
      report_open = 1'b0;
    end
  endtask

  // Register ring, driven as the control processor with one frame at a time
  bit ring_expecting = 1'b0;
  bit ring_answered = 1'b0;
  logic [47:0] ring_answer;
  int ring_drops = 0;
  real ring_launch_ns;
  real ring_return_ns;

  always @(negedge ring_clk) begin
    if (started && ring_rst_low_count >= 2 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low in ring reset");
    end
    if (ring_out_valid === 1'b1) begin
      if (ring_expecting && !ring_answered) begin
        ring_answer = ring_out_data;
        ring_answered = 1'b1;
      end
      else if (started) begin
        fail($sformatf("frame %h at ring_out with none in the ring", ring_out_data));
      end
    end
    else if (started && ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end
  end

  task automatic ring_access(input bit write, input logic [3:0] node, input logic [7:0] address,
                             input logic [31:0] data, input bit may_drop,
                             output logic [31:0] read_data, output bit answered);
    logic [47:0] frame;
    logic [31:0] filler;
    int waited;
    if (ring_expecting) begin
      fail("two ring accesses at once in the bench");
    end
    frame = {write, 1'b0, node, 2'b00, address, data};
    ring_answered = 1'b0;
    ring_expecting = 1'b1;
    @(negedge ring_clk);
    ring_in_data = frame;
    ring_in_valid = 1'b1;
    ring_launch_ns = $realtime;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    filler = random_main();
    ring_in_data = {filler[15:0], random_main()};
    waited = 0;
    while (!ring_answered && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    ring_expecting = 1'b0;
    ring_return_ns = $realtime;
    answered = ring_answered;
    read_data = ring_answer[31:0];
    if (!ring_answered) begin
      read_data = NO_VALUE;
      if (may_drop) begin
        ring_drops++;
      end
      else begin
        fail($sformatf("no answer to ring %s of node %0d address %h", write ? "write" : "read", node, address));
      end
    end
    else begin
      if (ring_answer[47] !== write || ring_answer[45:42] !== node || ring_answer[41:40] !== 2'b00 ||
          ring_answer[39:32] !== address) begin
        fail($sformatf("ring answer %h does not match frame %h", ring_answer, frame));
      end
      if (ring_answer[46] !== 1'b1) begin
        fail($sformatf("ring answer %h is not acknowledged", ring_answer));
      end
      if (write && ring_answer[31:0] !== data) begin
        fail($sformatf("ring write answer %h changed the data of %h", ring_answer, frame));
      end
    end
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit answered;
    ring_access(1'b1, node, address, data, 1'b0, ignored, answered);
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [7:0] address, output logic [31:0] data);
    bit answered;
    ring_access(1'b0, node, address, 32'd0, 1'b0, data, answered);
  endtask

  task automatic ring_check(input logic [3:0] node, input logic [7:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected) begin
      fail($sformatf("node %0d %s reads %h, expected %h", node, name, value, expected));
    end
  endtask

  function automatic logic [3:0] copy_node(int copy);
    return 4'(8 + copy);
  endfunction

  // TAP driver and the checker's model of the controller state
  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo changes on the falling edge, so at a rising edge it shows the state entered one edge before
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end
    else begin
      if (started && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo is %b outside Shift-IR and Shift-DR", tdo));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(posedge tck) begin
    if (started && !trst_n && tdo !== 1'b0) begin
      fail("tdo is not low in TAP reset");
    end
  end

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    driver_state = trst_n ? tap_next(driver_state, mode) : TLR;
  endtask

  task automatic tap_from_idle();
    logic unused;
    if (driver_state != RTI) begin
      tap_tms_reset();
    end
  endtask

  task automatic tap_tms_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idle();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_from_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_from_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Scans that rest in Pause-IR and Pause-DR halfway and go back to shifting through Exit2
  task automatic tap_ir_paused(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_from_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b in a paused scan, expected 0001", captured));
    end
  endtask

  task automatic tap_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_from_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length / 2 || i == length - 1, data_in[i], data_out[i]);
      if (i == length / 2) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Data scan with rst_n falling lead_ns before the tck edge that leaves Capture-DR (after it when
  // negative), held for hold_cycles of clk. Two idle steps come first, so the edge is four tck periods
  // after the fork and a lead of up to that much still falls inside the task.
  task automatic tap_dr_rst(input int length, input real lead_ns, input int hold_cycles,
                            output logic [63:0] data_out);
    tap_from_idle();
    tap_idle();
    fork
      begin
        #(4.0 * TCK_PERIOD_NS - lead_ns);
        rst_n = 1'b0;
        repeat (hold_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        tap_idle();
        tap_dr(length, 64'd0, data_out);
      end
    join
  endtask

  // Capture-IR and Capture-DR left at once for Exit1, so the instruction becomes the captured 0001
  task automatic tap_skip_shifts();
    logic unused;
    tap_from_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] value;
    tap_dr(32, {32'd0, random_main()}, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = {32'd0, random_main()};
    tap_dr(17, pattern, value);
    if (value[16:0] !== {pattern[15:0], 1'b0}) begin
      fail($sformatf("instruction %b: DR gave %h for %h, expected a one-bit delay", code, value[16:0], pattern[16:0]));
    end
  endtask

  // BIST through the TAP
  int bist_cycles = -1;
  logic [48:0] bist_held_status;

  task automatic bist_select(input logic select, input logic launch);
    logic [63:0] unused;
    tap_ir(IR_BIST_CTRL);
    tap_dr(2, {62'd0, launch, select}, unused);
  endtask

  task automatic bist_status(output logic [48:0] status);
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS);
    tap_dr(49, 64'd0, value);
    status = value[48:0];
  endtask

  // Launch with 01 and then 11, or with 11 alone while the select is still 0
  task automatic bist_run(input bit one_scan);
    logic [63:0] captured;
    logic [48:0] status;
    int polls;
    extend_deadline(2.0e5);
    if (one_scan) begin
      tap_ir(IR_BIST_CTRL);
      tap_dr(2, 64'b11, captured);
      if (captured[0] !== 1'b0) begin
        fail("BIST_CTRL captured select 1 before the one-scan launch");
      end
    end
    else begin
      bist_select(1'b1, 1'b0);
      bist_select(1'b1, 1'b1);
    end

    // The run starts at Update-DR, so with the TAP idle from then on it has ended long before the
    // first status scan
    wait_clk(BIST_MIN_CYCLES + BIST_SLACK_CYCLES);
    bist_status(status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST_STATUS shows no done %0d cycles after the launch", BIST_MIN_CYCLES + BIST_SLACK_CYCLES));
    end
    polls = 1;
    while (status[0] !== 1'b1 && polls < 60) begin
      bist_status(status);
      polls++;
    end
    bist_held_status = status;
    if (status[0] !== 1'b1) begin
      fail("BIST_STATUS done did not rise");
    end
    else begin
      bist_cycles = int'(status[48:33]);
      if (status[32:1] !== 32'd0) begin
        fail($sformatf("BIST fail bits %h", status[32:1]));
      end
      if (bist_cycles < BIST_MIN_CYCLES || bist_cycles >= BIST_LIMIT_CYCLES) begin
        fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, BIST_MIN_CYCLES, BIST_LIMIT_CYCLES - 1));
      end
    end
    bist_select(1'b0, 1'b0);
  endtask

  // Test case files
  logic [31:0] case_params [0:31];
  logic [31:0] case_iq [0:MAX_SAMPLES-1];
  logic [63:0] case_report [0:MAX_WORDS-1];
  logic [63:0] case_request [0:MAX_WORDS-1];
  logic [31:0] case_peaks [0:7][0:63];
  logic [31:0] peaks_file [0:63];
  int sample_count;
  int sample_gap;
  int window_blocks;
  int start_sample;
  int capture_sample;
  logic [31:0] capture_entry;
  int report_length;
  int request_length;
  int peak_counts [0:7];
  logic [31:0] pss_cycles_bound;
  bit case_loaded = 1'b0;

  function automatic int count_words(input logic [63:0] words [0:MAX_WORDS-1]);
    int count;
    count = 0;
    while (count < MAX_WORDS && words[count] !== NO_WORD) begin
      count++;
    end
    return count;
  endfunction

  task automatic load_case();
    string path;
    if (case_name == "") begin
      fail($sformatf("test %s needs +case=NAME", test_name));
      finish_run();
    end
    path = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 32; i++) begin
      case_params[i] = NO_VALUE;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      case_report[i] = NO_WORD;
      case_request[i] = NO_WORD;
    end
    $readmemh({path, "params.hex"}, case_params);
    if (case_params[0] === NO_VALUE || case_params[29] === NO_VALUE) begin
      fail($sformatf("case %s: params.hex is missing or has fewer than 30 entries", case_name));
      finish_run();
    end
    sample_count = int'(case_params[0]);
    sample_gap = int'(case_params[1]);
    window_blocks = int'(case_params[2]);
    start_sample = int'(case_params[8]);
    capture_entry = case_params[10];
    capture_sample = (case_params[11] === NO_VALUE) ? -1 : int'(case_params[11]);
    request_length = int'(case_params[12]);
    pss_cycles_bound = case_params[13];
    if (sample_gap < SAMPLE_GAP_MIN) begin
      sample_gap = SAMPLE_GAP_MIN;
    end
    if (sample_count > MAX_SAMPLES || start_sample > sample_count || capture_sample > sample_count) begin
      fail($sformatf("case %s: sample counts out of range", case_name));
      finish_run();
    end
    $readmemh({path, "iq.hex"}, case_iq);
    $readmemh({path, "report.hex"}, case_report);
    report_length = count_words(case_report);
    if (report_length == 0 || report_length != int'(case_params[6])) begin
      fail($sformatf("case %s: report.hex has %0d words, params say %0d", case_name, report_length, case_params[6]));
      finish_run();
    end
    if (capture_sample >= 0) begin
      $readmemh({path, "report_req.hex"}, case_request);
      if (count_words(case_request) != request_length || request_length == 0) begin
        fail($sformatf("case %s: report_req.hex has %0d words, params say %0d", case_name,
                       count_words(case_request), request_length));
        finish_run();
      end
    end

    // Peak lists, one for each copy on its own step
    for (int copy = 0; copy < 8; copy++) begin
      peak_counts[copy] = int'(case_params[22 + copy]);
      if (peak_counts[copy] > 64) begin
        fail($sformatf("case %s: copy %0d has %0d peaks", case_name, copy, peak_counts[copy]));
        finish_run();
      end
      for (int i = 0; i < 64; i++) begin
        peaks_file[i] = NO_VALUE;
      end
      if (peak_counts[copy] > 0) begin
        $readmemh({path, $sformatf("peaks_%0d.hex", copy)}, peaks_file);
        if (peaks_file[peak_counts[copy]-1] === NO_VALUE) begin
          fail($sformatf("case %s: peaks_%0d.hex has fewer than %0d entries", case_name, copy, peak_counts[copy]));
          finish_run();
        end
      end
      case_peaks[copy] = peaks_file;
    end
    if (peak_counts[0] != int'(case_params[7])) begin
      fail($sformatf("case %s: params.hex gives copy 0 %0d and %0d peaks", case_name, case_params[7], peak_counts[0]));
      finish_run();
    end
    case_loaded = 1'b1;
    $display("case %s: %0d samples every %0d cycles, W %0d, START before %0d, %0d report words",
             case_name, sample_count, sample_gap, window_blocks, start_sample, report_length);
  endtask

  // Time to stream a whole case, with margin for the last block and a capture
  function automatic real case_time_ns();
    return (real'(sample_count) * real'(sample_gap + 2) + 400000.0) * clk_period_ns + 2.0e5;
  endfunction

  // IQ stream: case samples in order, or random samples as background traffic
  bit iq_background = 1'b0;
  bit iq_background_idle = 1'b1;

  task automatic send_sample(input logic [31:0] sample);
    longint remaining;
    remaining = longint'(sample_gap) - (clk_cycle - iq_last_cycle);
    if (remaining > 3) begin
      #(real'(remaining - 3) * clk_period_ns);
    end
    // Always start on a falling edge: after a ring or TAP access the task is entered at a ring_clk
    // or tck edge, and a pulse raised while clk is high would end before the next rising edge
    do begin
      @(negedge clk);
    end while (clk_cycle - iq_last_cycle < sample_gap);
    iq_valid = 1'b1;
    iq_data = sample;
    iq_last_cycle = clk_cycle;
    @(negedge clk);
    iq_valid = 1'b0;
    iq_state = xorshift(iq_state);
    iq_data = iq_state;
  endtask

  // A stream can stop early: when the bench asks, or once the awaited report has ended
  bit stop_at_report_end = 1'b0;

  task automatic drive_samples(input int first, input int last);
    iq_stopped = 1'b0;
    for (int i = first; i < last; i++) begin
      if (iq_stop || (stop_at_report_end && !report_open)) begin
        break;
      end
      send_sample(case_iq[i]);
      samples_sent = i + 1;
    end
    iq_stopped = 1'b1;
  endtask

  initial begin
    wait (started);
    forever begin
      if (iq_background) begin
        iq_background_idle = 1'b0;
        iq_state = xorshift(iq_state);
        send_sample(iq_state);
        wait_clk(int'(iq_state[26:24]));
      end
      else begin
        iq_background_idle = 1'b1;
        @(negedge clk);
      end
    end
  end

  task automatic stop_background();
    iq_background = 1'b0;
    wait (iq_background_idle);
  endtask

  // Configuration of a case through the ring. With shared_step every copy takes copy 0's step, so
  // every copy sees copy 0's stream and must build copy 0's peak list.
  bit shared_step = 1'b0;

  function automatic logic [31:0] case_step(int copy);
    return case_params[shared_step ? 14 : 14 + copy] & 32'h7F;
  endfunction

  task automatic configure_case(input bit continuous);
    logic [31:0] control;
    for (int copy = 0; copy < 8; copy++) begin
      ring_write(copy_node(copy), PEAK_THRESHOLD_ADDR, case_params[4]);
      ring_write(copy_node(copy), CAPTURE_THRESHOLD_ADDR, case_params[5]);
      ring_write(copy_node(copy), PERIOD_ADDR, case_params[9] & 32'h0001_FFFF);
      ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), case_step(copy));
    end
    control = {22'd0, continuous, case_params[2][8:0]};
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, control);
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, control, "SEQ_CONTROL");
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), case_step(copy), "RASTER_STEP");
    end
    ring_check(copy_node(7), PEAK_THRESHOLD_ADDR, case_params[4], "PEAK_THRESHOLD");
    ring_check(copy_node(3), CAPTURE_THRESHOLD_ADDR, case_params[5], "CAPTURE_THRESHOLD");
    ring_check(copy_node(0), PERIOD_ADDR, case_params[9] & 32'h0001_FFFF, "PERIOD");
  endtask

  task automatic seq_command(input logic [31:0] command);
    ring_write(TOP_NODE, SEQ_COMMAND_ADDR, command);
  endtask

  // SEQ_STATUS after the sequencer has gone idle
  task automatic check_seq_idle(input int windows, input int ignored);
    logic [31:0] status;
    ring_read(TOP_NODE, SEQ_STATUS_ADDR, status);
    if (status[1:0] !== 2'b00 || status[23:16] !== 8'd0) begin
      fail($sformatf("SEQ_STATUS %h is not idle", status));
    end
    if (windows >= 0 && status[15:8] !== 8'(windows)) begin
      fail($sformatf("SEQ_STATUS %h counts %0d windows, expected %0d", status, status[15:8], windows));
    end
    if (ignored >= 0 && status[31:24] !== 8'(ignored)) begin
      fail($sformatf("SEQ_STATUS %h counts %0d ignored commands, expected %0d", status, status[31:24], ignored));
    end
  endtask

  // Copy registers after a finished window
  task automatic check_copies_idle();
    logic [31:0] value;
    for (int copy = 0; copy < 8; copy++) begin
      ring_read(copy_node(copy), STATUS_ADDR, value);
      if (value[0] !== 1'b0 || value[4] !== 1'b0) begin
        fail($sformatf("copy %0d STATUS %h is busy or offering after the report", copy, value));
      end
      check_peak_head(copy, int'(value[14:8]));
      ring_check(copy_node(copy), IGNORED_ADDR, 32'd0, "IGNORED");
      ring_read(copy_node(copy), PSS_CYCLES_ADDR, value);
      if (value > pss_cycles_bound) begin
        fail($sformatf("copy %0d PSS_CYCLES %0d above the case's bound %0d", copy, value, pss_cycles_bound));
      end
    end
  endtask

  // Peak list of one copy against its peaks_<copy>.hex, or copy 0's under shared_step; PEAK_INDEX
  // is left at 0
  task automatic check_peaks(input int copy);
    logic [31:0] value;
    int list;
    int count;
    list = shared_step ? 0 : copy;
    count = peak_counts[list];
    ring_read(copy_node(copy), STATUS_ADDR, value);
    if (value[14:8] !== 7'(count)) begin
      fail($sformatf("copy %0d STATUS counts %0d peaks, expected %0d", copy, value[14:8], count));
    end
    for (int entry = 0; entry <= count && entry < 64; entry++) begin
      ring_write(copy_node(copy), PEAK_INDEX_ADDR, 32'(entry));
      ring_read(copy_node(copy), PEAK_DATA_ADDR, value);
      if (entry < count && value !== {4'd0, case_peaks[list][entry][27:0]}) begin
        fail($sformatf("copy %0d peak %0d is %h, expected %h", copy, entry, value, case_peaks[list][entry][27:0]));
      end
      if (entry == count && value !== 32'd0) begin
        fail($sformatf("copy %0d PEAK_DATA past the count is %h", copy, value));
      end
    end
    ring_write(copy_node(copy), PEAK_INDEX_ADDR, 32'd0);
  endtask

  task automatic check_all_peaks();
    for (int copy = 0; copy < 8; copy++) begin
      check_peaks(copy);
    end
  endtask

  // Head of a copy's peak list, read twice at PEAK_INDEX 0: it must agree with the count, the window
  // and the threshold, since a peak's metric is L6 of a mag2 at or above PEAK_THRESHOLD
  task automatic check_peak_head(input int copy, input int count);
    logic [31:0] first;
    logic [31:0] second;
    ring_read(copy_node(copy), PEAK_DATA_ADDR, first);
    ring_read(copy_node(copy), PEAK_DATA_ADDR, second);
    if (second !== first) begin
      fail($sformatf("copy %0d PEAK_DATA reads %h, then %h", copy, first, second));
    end
    if (count == 0 && first !== 32'd0) begin
      fail($sformatf("copy %0d PEAK_DATA %h with an empty list", copy, first));
    end
    else if (count != 0) begin
      if (first[31:28] !== 4'd0 || first[4:3] > 2'd2 || (first[2:0] > 3'd2 && first[2:0] < 3'd6)) begin
        fail($sformatf("copy %0d PEAK_DATA %h is not a peak-list entry", copy, first));
      end
      if (first[27:22] < ssb_pkg::log_metric6(case_params[4]) || int'(first[21:5]) >= 256 * window_blocks) begin
        fail($sformatf("copy %0d PEAK_DATA %h lies below the threshold or outside the window", copy, first));
      end
    end
  endtask

  // Back-pressure held from START until the report is offered and the window's samples have been sent
  // again, then released
  task automatic stall_report(input int replay_samples);
    for (int i = 0; i < 4000 && !offered_in_stall; i++) begin
      wait_clk(100);
    end
    if (!offered_in_stall) begin
      fail("no report word was offered while rpt_ready was held low");
    end
    else begin
      $display("report offered under back-pressure after %0d of %0d samples", samples_at_offer, sample_count);
    end
    drive_samples(start_sample, start_sample + replay_samples);
    ready_mode = READY_RANDOM;
  endtask

  // One search window of the case, from START before sample start_sample
  task automatic run_window(input int stall_samples);
    extend_deadline(case_time_ns() + real'(stall_samples * sample_gap) * clk_period_ns);
    drive_samples(0, start_sample);
    expect_report(case_report, report_length);
    if (stall_samples > 0) begin
      ready_mode = READY_LOW;
    end
    seq_command(32'h1);
    stop_at_report_end = stall_samples == 0;
    drive_samples(start_sample, sample_count);
    stop_at_report_end = 1'b0;
    if (stall_samples > 0) begin
      stall_report(stall_samples);
    end
    wait_report(4.0e5 * clk_period_ns + 1.0e5);
  endtask

  // Sequencer and copies busy after a START
  task automatic check_searching(input string when);
    logic [31:0] value;
    ring_read(TOP_NODE, SEQ_STATUS_ADDR, value);
    if (value[0] !== 1'b1 || value[23:16] !== 8'hFF) begin
      fail($sformatf("SEQ_STATUS %h %s, expected busy with all copies busy", value, when));
    end
    ring_read(copy_node(5), STATUS_ADDR, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b1) begin
      fail($sformatf("copy 5 STATUS %h %s, expected busy and searching", value, when));
    end
  endtask

  // Top register map. Each unlisted address differs from a listed one in a single bit, so a decoder that
  // leaves out an address bit aliases it; a write of all ones there would show in the registers set here.
  localparam int UNLISTED_TOP = 12;
  localparam logic [7:0] UNLISTED_TOP_ADDR [UNLISTED_TOP] = '{8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h13, 8'h18,
                                                              8'h22, 8'h41, 8'h80, 8'h8F, 8'hFF};

  function automatic logic [31:0] map_step(int copy);
    return 32'(7'h15 + 7'(13 * copy));
  endfunction

  task automatic check_top_registers(input logic [31:0] control, input string when);
    ring_check(TOP_NODE, TOP_ID_ADDR, TOP_ID_VALUE, {"ID ", when});
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, control, {"SEQ_CONTROL ", when});
    ring_check(TOP_NODE, SEQ_COMMAND_ADDR, 32'd0, {"SEQ_COMMAND ", when});
    ring_check(TOP_NODE, SEQ_STATUS_ADDR, 32'd0, {"SEQ_STATUS ", when});
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), map_step(copy), {"RASTER_STEP ", when});
    end
  endtask

  task automatic check_top_map();
    logic [31:0] control;
    control = 32'h0000_0155;
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, control);
    for (int copy = 0; copy < 8; copy++) begin
      ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), map_step(copy));
    end

    // Command bits left clear, so the write starts nothing
    ring_write(TOP_NODE, SEQ_COMMAND_ADDR, 32'h7FFF_F000);
    check_top_registers(control, "after a write to SEQ_COMMAND");

    foreach (UNLISTED_TOP_ADDR[i]) begin
      ring_check(TOP_NODE, UNLISTED_TOP_ADDR[i], 32'd0, $sformatf("unused address %h", UNLISTED_TOP_ADDR[i]));
      ring_write(TOP_NODE, UNLISTED_TOP_ADDR[i], 32'hFFFF_FFFF);
      ring_check(TOP_NODE, UNLISTED_TOP_ADDR[i], 32'd0,
                 $sformatf("unused address %h after a write", UNLISTED_TOP_ADDR[i]));
    end
    ring_write(TOP_NODE, TOP_ID_ADDR, 32'hFFFF_FFFF);
    ring_write(TOP_NODE, SEQ_STATUS_ADDR, 32'hFFFF_FFFF);
    check_top_registers(control, "after writes to unused addresses, ID and SEQ_STATUS");

    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET);
    for (int copy = 0; copy < 8; copy++) begin
      ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), 32'd0);
    end
  endtask

  // Register reset values and access rules
  task automatic check_register_resets();
    logic [31:0] value;
    ring_check(TOP_NODE, TOP_ID_ADDR, TOP_ID_VALUE, "ID");
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, "SEQ_CONTROL");
    ring_check(TOP_NODE, SEQ_STATUS_ADDR, 32'd0, "SEQ_STATUS");
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'(copy), 32'd0, "RASTER_STEP");
      ring_check(copy_node(copy), ID_ADDR, COPY_ID_VALUE + 32'(copy), "ID");
      ring_check(copy_node(copy), STATUS_ADDR, 32'd0, "STATUS");
    end
    ring_check(copy_node(6), PEAK_THRESHOLD_ADDR, PEAK_THRESHOLD_RESET, "PEAK_THRESHOLD");
    ring_check(copy_node(6), CAPTURE_THRESHOLD_ADDR, CAPTURE_THRESHOLD_RESET, "CAPTURE_THRESHOLD");
    ring_check(copy_node(6), PEAK_INDEX_ADDR, 32'd0, "PEAK_INDEX");
    ring_check(copy_node(6), PEAK_DATA_ADDR, 32'd0, "PEAK_DATA");
    ring_check(copy_node(6), BLOCKS_ADDR, 32'd0, "BLOCKS");
    ring_check(copy_node(6), CAPTURES_ADDR, 32'd0, "CAPTURES");
    ring_check(copy_node(6), PSS_CYCLES_ADDR, 32'd0, "PSS_CYCLES");
    ring_check(copy_node(6), SSS_CYCLES_ADDR, 32'd0, "SSS_CYCLES");
    ring_check(copy_node(6), DMRS_CYCLES_ADDR, 32'd0, "DMRS_CYCLES");
    ring_check(copy_node(6), IGNORED_ADDR, 32'd0, "IGNORED");
    ring_check(copy_node(6), PERIOD_ADDR, PERIOD_RESET, "PERIOD");
    ring_read(copy_node(6), LANES_ADDR, value);
    if (value < 8 || value > 32 || 112 % value != 0) begin
      fail($sformatf("copy 6 LANES %0d is not a divisor of 112 from 8 to 32", value));
    end

    // Unused bits, read-only registers and unused addresses
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'hFFFF_FFFF);
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, 32'h0000_03FF, "SEQ_CONTROL unused bits");
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET);
    ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'd5, 32'hFFFF_FFFF);
    ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'd5, 32'h0000_007F, "RASTER_STEP unused bits");
    ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'd5, 32'd0);
    ring_write(TOP_NODE, TOP_ID_ADDR, 32'h1234_5678);
    ring_check(TOP_NODE, TOP_ID_ADDR, TOP_ID_VALUE, "ID after a write");
    ring_write(TOP_NODE, SEQ_STATUS_ADDR, 32'hFFFF_FFFF);
    ring_check(TOP_NODE, SEQ_STATUS_ADDR, 32'd0, "SEQ_STATUS after a write");
    check_top_map();
    ring_write(copy_node(2), PERIOD_ADDR, 32'hFFFF_FFFF);
    ring_check(copy_node(2), PERIOD_ADDR, 32'h0001_FFFF, "PERIOD unused bits");
    ring_write(copy_node(2), PERIOD_ADDR, PERIOD_RESET);
    ring_write(copy_node(2), PEAK_INDEX_ADDR, 32'hFFFF_FFFF);
    ring_check(copy_node(2), PEAK_INDEX_ADDR, 32'h0000_003F, "PEAK_INDEX unused bits");
    ring_check(copy_node(2), PEAK_DATA_ADDR, 32'd0, "PEAK_DATA past the count");
    ring_write(copy_node(2), PEAK_INDEX_ADDR, 32'd0);
    ring_write(copy_node(2), ID_ADDR, 32'h0);
    ring_check(copy_node(2), ID_ADDR, COPY_ID_VALUE + 32'd2, "ID after a write");
    ring_write(copy_node(2), LANES_ADDR, 32'h0);
    ring_check(copy_node(2), LANES_ADDR, value, "LANES after a write");
    ring_check(copy_node(2), 8'h0E, 32'd0, "unused address 0E");
    ring_check(copy_node(2), 8'h80, 32'd0, "unused address 80");
  endtask

  // Reset at power-up: all three together at their minimum lengths
  task automatic power_up();
    wait_clk(3);
    fork
      pulse_rst();
      pulse_ring_rst();
      pulse_trst();
    join
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    started = 1'b1;
    wait_ring(4);
  endtask

  // Tests

  task automatic test_report_case(input int stall_samples);
    load_case();
    configure_case(1'b0);
    run_window(stall_samples);
    check_seq_idle(1, 0);
    check_copies_idle();
    check_all_peaks();
  endtask

  task automatic test_workload();
    logic [31:0] value;
    int pss_cycles;
    int sss_cycles;
    int lanes;
    load_case();
    configure_case(1'b0);
    run_window(0);
    check_seq_idle(1, 0);
    check_copies_idle();
    check_all_peaks();

    pss_cycles = 0;
    sss_cycles = 0;
    for (int copy = 0; copy < 8; copy++) begin
      ring_read(copy_node(copy), PSS_CYCLES_ADDR, value);
      if (int'(value) > pss_cycles) begin
        pss_cycles = int'(value);
      end
      ring_read(copy_node(copy), CAPTURES_ADDR, value);
      if (value != 0) begin
        ring_read(copy_node(copy), SSS_CYCLES_ADDR, value);

        // The SSS search takes the same number of cycles whatever the grid holds
        if (sss_cycles == 0) begin
          sss_cycles = int'(value);
        end
        else if (int'(value) != sss_cycles) begin
          fail($sformatf("copy %0d SSS_CYCLES %0d differs from the first capturing copy's %0d", copy, value, sss_cycles));
        end
      end
    end
    ring_read(copy_node(0), LANES_ADDR, value);
    lanes = int'(value);
    if (pss_cycles == 0) begin
      fail("no copy reports PSS_CYCLES");
    end
    if (sss_cycles == 0) begin
      fail("no copy captured, so the workload has no SSS_CYCLES");
    end
    else if (lanes > 0 && sss_cycles < 1008 * 127 / lanes) begin
      fail($sformatf("SSS_CYCLES %0d is below 1008 x 127 / %0d", sss_cycles, lanes));
    end
    $display("FIGURE pss_block_cycles %0d", pss_cycles);
    $display("FIGURE sss_cycles %0d", sss_cycles);
    $display("FIGURE sss_lanes %0d", lanes);
  endtask

  // The request goes to a copy of the second half of the row. With automatic captures off and every
  // copy on copy 0's step, that copy's table then holds what copy 0's would, under its own part_id.
  localparam int REQUEST_COPY = 4;

  task automatic test_capture();
    logic [2:0] request_copy;
    logic [63:0] request_words [0:MAX_WORDS-1];
    logic [31:0] value;
    load_case();
    if (capture_sample < 0) begin
      fail($sformatf("case %s has no capture request", case_name));
      return;
    end
    shared_step = case_params[5] == 32'hFFFF_FFFF;
    request_copy = shared_step ? 3'(REQUEST_COPY) : capture_entry[8:6];
    request_words = case_request;
    for (int i = 0; i < request_length; i++) begin
      if (request_words[i][14:12] == capture_entry[8:6]) begin
        request_words[i][14:12] = request_copy;
      end
    end
    configure_case(1'b0);

    // A window of 0 blocks counts as 1
    if (window_blocks == 1) begin
      ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'd0);
    end
    extend_deadline(2.0 * case_time_ns());
    drive_samples(0, start_sample);
    expect_report(case_report, report_length);
    seq_command(32'h1);

    // A second START while the sequencer is busy is ignored and counted
    seq_command(32'h1);
    drive_samples(start_sample, capture_sample);
    wait_report(4.0e5 * clk_period_ns + 1.0e5);
    check_seq_idle(1, 1);
    check_all_peaks();

    expect_report(request_words, request_length);
    seq_command({21'd0, capture_entry[5:0], request_copy, 2'b10});
    stop_at_report_end = 1'b1;
    drive_samples(capture_sample, sample_count);
    stop_at_report_end = 1'b0;
    wait_report(4.0e5 * clk_period_ns + 1.0e5);
    check_seq_idle(-1, 1);
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(copy_node(copy), IGNORED_ADDR, 32'd0, "IGNORED");
    end

    // A request for an entry past the count sets STATUS.missed and offers the table as it stands
    expect_report(request_words, request_length);
    seq_command({21'd0, 6'd63, request_copy, 2'b10});
    wait_report(1.0e5);
    ring_read(copy_node(request_copy), STATUS_ADDR, value);
    if (value[6] !== 1'b1 || value[0] !== 1'b0) begin
      fail($sformatf("copy %0d STATUS %h after a request for entry 63, expected missed and idle", request_copy, value));
    end

    // With PERIOD at 0 an entry that has passed has no later start, so the request is missed as well
    ring_write(copy_node(request_copy), PERIOD_ADDR, 32'd0);
    expect_report(request_words, request_length);
    seq_command({21'd0, capture_entry[5:0], request_copy, 2'b10});
    wait_report(1.0e5);
    ring_read(copy_node(request_copy), STATUS_ADDR, value);
    if (value[6] !== 1'b1 || value[5] !== 1'b0 || value[0] !== 1'b0) begin
      fail($sformatf("copy %0d STATUS %h after a request for a passed entry with PERIOD 0, expected missed and idle",
                     request_copy, value));
    end
  endtask

  // Two windows in continuous mode, the second started by the sequencer and stopped through SEQ_COMMAND
  task automatic continuous_windows();
    logic [31:0] status;
    int polls;
    configure_case(1'b1);
    extend_deadline(2.0 * case_time_ns());

    // First window; the last word is held until the stream has stopped
    drive_samples(0, start_sample);
    expect_report(case_report, report_length);
    seq_command(32'h1);
    stop_stream_on_last = 1'b1;
    drive_samples(start_sample, sample_count);
    wait_report(4.0e5 * clk_period_ns + 1.0e5);
    stop_stream_on_last = 1'b0;
    iq_stop = 1'b0;

    // The sequencer starts the second window itself
    expect_report(case_report, report_length);
    polls = 0;
    status = '0;
    while (!(status[0] === 1'b1 && status[15:8] === 8'd1) && polls < 4) begin
      ring_read(TOP_NODE, SEQ_STATUS_ADDR, status);
      polls++;
    end
    if (status[0] !== 1'b1 || status[15:8] !== 8'd1 || status[23:16] !== 8'hFF) begin
      fail($sformatf("SEQ_STATUS %h after the first window, expected a second window running", status));
    end
    seq_command(32'h8000_0000);
    stop_at_report_end = 1'b1;
    drive_samples(start_sample, sample_count);
    stop_at_report_end = 1'b0;
    wait_report(4.0e5 * clk_period_ns + 1.0e5);

    // Stopped after the second
    wait_clk(2000);
    check_seq_idle(2, 0);
    check_copies_idle();
  endtask

  task automatic test_continuous();
    load_case();
    continuous_windows();
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [48:0] status;
    logic unused;
    extend_deadline(1.0e6);

    // IDCODE straight after reset, then every instruction
    tap_idle();
    tap_check_idcode("after trst_n");
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code));
      case (4'(code))
        IR_IDCODE: tap_check_idcode("with IDCODE loaded");
        IR_BIST_CTRL: tap_dr(2, 64'd0, value);
        IR_BIST_STATUS: tap_dr(49, 64'd0, value);
        default: tap_check_bypass(4'(code));
      endcase
    end

    // Paused scans: IDCODE loaded in two halves and read out in two halves, and BYPASS the same way
    tap_ir_paused(IR_IDCODE);
    tap_dr_paused(32, {32'd0, random_main()}, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h through Pause-DR, expected %h", value[31:0], IDCODE_VALUE));
    end
    tap_ir_paused(IR_BYPASS);
    pattern = {32'd0, random_main()};
    tap_dr_paused(9, pattern, value);
    if (value[8:0] !== {pattern[7:0], 1'b0}) begin
      fail($sformatf("BYPASS through Pause-DR gave %h for %h", value[8:0], pattern[8:0]));
    end
    tap_skip_shifts();
    tap_check_idcode("after an instruction scan with no shift");

    // Five TMS=1 clocks from inside Shift-DR and Shift-IR
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b1, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_tms_reset();
    tap_check_idcode("after five TMS=1 clocks in Shift-DR");
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_tms_reset();
    tap_check_idcode("after five TMS=1 clocks in Shift-IR");

    // trst_n alone in the middle of an instruction scan
    tap_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tms = 1'b0;
    pulse_trst();
    tap_idle();
    tap_check_idcode("after trst_n in Shift-IR");

    // Register reset values while the design is idle
    check_register_resets();

    // trst_n alone in the middle of a BIST run stops it
    bist_select(1'b1, 1'b0);
    bist_select(1'b1, 1'b1);
    tap_ir(IR_BIST_STATUS);
    pulse_trst();
    tap_idle();
    tap_check_idcode("after trst_n in BIST");
    wait_clk(2 * BIST_MIN_CYCLES);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail("BIST_STATUS shows done after trst_n stopped the run");
    end

    // A whole BIST run, then search windows on the freed memories
    bist_run(1'b0);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    load_case();
    continuous_windows();
    check_all_peaks();
  endtask

  // BIST launched by a single BIST_CTRL scan of 11, straight after trst_n and the IDCODE check
  task automatic test_bist_launch();
    tap_idle();
    tap_check_idcode("after trst_n");
    bist_run(1'b1);
    $display("BIST launched by one BIST_CTRL scan: %0d cycles", bist_cycles);
    bist_status_across_rst();
  endtask

  // rst_n swept over the Capture-DR edge of a BIST_STATUS scan, from 6 ns after it to 62 ns before. The
  // TAP may still see done for two tck edges after rst_n clears it, and every capture must give either
  // the held status or all zeros.
  task automatic bist_status_across_rst();
    logic [48:0] held;
    logic [48:0] status;
    logic [63:0] value;
    int points;
    int kept;
    int cleared;
    points = 0;
    kept = 0;
    cleared = 0;
    for (int lead = -6; lead <= 62; lead += 4) begin
      bist_run(1'b0);
      held = bist_held_status;
      tap_ir(IR_BIST_STATUS);
      tap_dr_rst(49, real'(lead), 20, value);
      points++;
      if (value[48:0] === held) begin
        kept++;
      end
      else if (value[48:0] === 49'd0) begin
        cleared++;
      end
      else begin
        fail($sformatf("BIST_STATUS captured %h with rst_n falling %0d ns before Capture-DR, expected %h or zeros",
                       value[48:0], lead, held));
      end
    end

    bist_status(status);
    if (status !== 49'd0) begin
      fail($sformatf("BIST_STATUS %h after rst_n, expected zeros", status));
    end
    $display("BIST_STATUS across rst_n: %0d captures, %0d held, %0d cleared, %0d wrong", points, kept, cleared,
             points - kept - cleared);
  endtask

  task automatic test_llr();
    logic [31:0] value;
    bit answered;
    extend_deadline(1.0e6);
    iq_background = 1'b1;
    llr_density = 60;
    wait_clk(200);
    if (llr_latency_measured != LLR_LATENCY) begin
      fail($sformatf("LLR latency %0d cycles, expected %0d", llr_latency_measured, LLR_LATENCY));
    end
    $display("FIGURE llr_latency_cycles %0d", llr_latency_measured);

    for (int round = 0; round < 4; round++) begin
      // rst_n alone, with a ring read of a clk register waiting across it
      ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'(17 + round));
      llr_density = 20 + 25 * round;
      fork
        begin
          wait_clk(random_range(0, 12));
          pulse_rst();
        end
        ring_read(TOP_NODE, SEQ_CONTROL_ADDR, value);
      join
      if (value !== 32'(17 + round) && value !== SEQ_CONTROL_RESET) begin
        fail($sformatf("SEQ_CONTROL read across rst_n gave %h", value));
      end
      ring_check(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, "SEQ_CONTROL after rst_n");
      wait_clk(random_range(1, 60));

      // ring_rst_n alone, in the middle of a ring access
      fork
        begin
          wait_ring(random_range(1, 25));
          pulse_ring_rst();
        end
        ring_access(1'b0, copy_node(4), ID_ADDR, 32'd0, 1'b1, value, answered);
      join
      if (answered && value !== COPY_ID_VALUE + 32'd4) begin
        fail($sformatf("copy 4 ID read across ring_rst_n gave %h", value));
      end
      ring_access(1'b0, copy_node(round), ID_ADDR, 32'd0, 1'b1, value, answered);
      if (answered && value !== COPY_ID_VALUE + 32'(round)) begin
        fail($sformatf("copy %0d ID read after ring_rst_n gave %h", round, value));
      end
      ring_check(copy_node(round), ID_ADDR, COPY_ID_VALUE + 32'(round), "ID after ring_rst_n");
      wait_clk(random_range(1, 60));
    end

    // rst_n straight from its pin in test_mode, which bypasses the synchronizer
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'd55);
    test_mode = 1'b1;
    pulse_rst();
    test_mode = 1'b0;
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, "SEQ_CONTROL after rst_n in test_mode");

    // All three together, with traffic on every port
    llr_density = 90;
    fork
      pulse_all_resets();
      ring_access(1'b0, copy_node(1), STATUS_ADDR, 32'd0, 1'b1, value, answered);
    join
    ring_access(1'b0, TOP_NODE, SEQ_CONTROL_ADDR, 32'd0, 1'b1, value, answered);
    if (answered && value !== SEQ_CONTROL_RESET) begin
      fail($sformatf("SEQ_CONTROL after all resets reads %h", value));
    end
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, "SEQ_CONTROL after all resets");
    ring_check(copy_node(7), STATUS_ADDR, 32'd0, "STATUS after all resets");
    tap_idle();
    tap_check_idcode("after all resets");
    wait_clk(100);
    stop_background();
    if (llr_beats_out < llr_beats_in - 20) begin
      fail($sformatf("%0d LLR beats in, only %0d out", llr_beats_in, llr_beats_out));
    end
    $display("LLR beats: %0d in, %0d out; ring frames dropped by ring resets: %0d", llr_beats_in, llr_beats_out, ring_drops);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit answered;
    int middle;
    load_case();
    configure_case(1'b0);
    middle = start_sample + 1024 * (window_blocks + 1);
    extend_deadline(2.0 * case_time_ns());

    // rst_n alone in mid-search, with a START waiting in the top's node across it. The interrupted
    // window asks for 511 blocks, which the copies take as 300.
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'd511);
    drive_samples(0, start_sample);
    seq_command(32'h1);
    drive_samples(start_sample, start_sample + interrupt_samples);
    @(negedge ring_clk);
    #(RING_PERIOD_NS - 6.0 * clk_period_ns);
    fork
      pulse_rst();
      seq_command(32'h1);
    join
    check_searching("after a START taken at the end of rst_n");

    // The window of reset values runs until a second rst_n, with a write waiting across it
    drive_samples(start_sample + interrupt_samples, start_sample + interrupt_samples + 40);
    @(negedge ring_clk);
    #(RING_PERIOD_NS - 6.0 * clk_period_ns);
    fork
      pulse_rst();
      ring_write(TOP_NODE, SEQ_CONTROL_ADDR, {23'd0, case_params[2][8:0]});
    join
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, {23'd0, case_params[2][8:0]}, "SEQ_CONTROL written across rst_n");
    ring_check(TOP_NODE, SEQ_STATUS_ADDR, 32'd0, "SEQ_STATUS after rst_n");
    ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'd3, 32'd0, "RASTER_STEP after rst_n");
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(copy_node(copy), STATUS_ADDR, 32'd0, "STATUS after rst_n");
    end
    ring_check(copy_node(4), PEAK_THRESHOLD_ADDR, PEAK_THRESHOLD_RESET, "PEAK_THRESHOLD after rst_n");
    ring_check(copy_node(4), PERIOD_ADDR, PERIOD_RESET, "PERIOD after rst_n");
    ring_check(copy_node(4), BLOCKS_ADDR, 32'd0, "BLOCKS after rst_n");
    ring_check(copy_node(0), PEAK_DATA_ADDR, 32'd0, "PEAK_DATA after rst_n");

    // A whole window from the reset state; ring_rst_n and trst_n alone in mid-search leave it alone, and
    // the report is held back while the window's samples arrive again
    configure_case(1'b0);
    drive_samples(0, start_sample);
    expect_report(case_report, report_length);
    ready_mode = READY_LOW;
    seq_command(32'h1);
    drive_samples(start_sample, middle);
    fork
      begin
        wait_ring(random_range(2, 20));
        pulse_ring_rst();
      end
      ring_access(1'b0, copy_node(6), STATUS_ADDR, 32'd0, 1'b1, value, answered);
    join
    ring_access(1'b0, copy_node(6), STATUS_ADDR, 32'd0, 1'b1, value, answered);
    check_searching("after ring_rst_n");
    drive_samples(middle, middle + 4);
    tap_ir(IR_BYPASS);
    pulse_trst();
    tap_idle();
    tap_check_idcode("after trst_n in mid-search");
    drive_samples(middle + 4, sample_count);
    stall_report(replay_samples);
    wait_report(4.0e5 * clk_period_ns + 1.0e5);
    check_seq_idle(1, 0);
    check_copies_idle();
    check_all_peaks();
  endtask

  // rst_n swept over a ring write, one clk cycle at a time. A write whose frame left after rst_n was
  // asserted must be carried out on the reset state, and one answered before rst_n must be cleared by it.
  task automatic sweep_rst(input logic [3:0] node, input logic [7:0] address, input logic [31:0] reset_value,
                           input int first, input int last, input int step);
    logic [31:0] value;
    logic [31:0] written;
    real asserted_ns;
    real launch_ns;
    real return_ns;
    int count;
    count = 0;
    for (int offset = first; offset <= last; offset += step) begin
      written = reset_value ^ 32'(offset + 1);
      @(negedge ring_clk);
      fork
        begin
          wait_clk(offset);
          @(negedge clk);
          asserted_ns = $realtime;
          pulse_rst();
        end
        ring_write(node, address, written);
      join
      launch_ns = ring_launch_ns;
      return_ns = ring_return_ns;
      ring_read(node, address, value);
      if (asserted_ns < launch_ns && value !== written) begin
        fail($sformatf("node %0d write sent after rst_n rose at cycle %0d reads back %h, expected %h", node,
                       offset, value, written));
      end
      else if (asserted_ns > return_ns && value !== reset_value) begin
        fail($sformatf("node %0d write answered before rst_n at cycle %0d reads back %h, expected %h", node,
                       offset, value, reset_value));
      end
      else if (value !== written && value !== reset_value) begin
        fail($sformatf("node %0d write across rst_n at cycle %0d reads back %h, expected %h or %h", node, offset,
                       value, written, reset_value));
      end
      count++;
    end
    $display("rst_n swept over %0d cycles of node %0d's access", count, node);
  endtask

  // rst_n swept over a ring read of a written register. The read gives the written value when its access
  // came before rst_n and the reset value when it waited across it. A node that went on reading after its
  // access, or after rst_n had cleared its copy of the frame, would answer with another value.
  task automatic sweep_rst_read(input logic [3:0] node, input logic [7:0] address, input logic [31:0] reset_value,
                                input int first, input int last, input int step);
    logic [31:0] value;
    logic [31:0] written;
    int count;
    int kept;
    count = 0;
    kept = 0;
    for (int offset = first; offset <= last; offset += step) begin
      written = reset_value ^ 32'(offset + 1);
      ring_write(node, address, written);
      @(negedge ring_clk);
      fork
        begin
          wait_clk(offset);
          @(negedge clk);
          pulse_rst();
        end
        ring_read(node, address, value);
      join
      if (value === written) begin
        kept++;
      end
      else if (value !== reset_value) begin
        fail($sformatf("node %0d read across rst_n at cycle %0d gave %h, expected %h or %h", node, offset, value,
                       written, reset_value));
      end
      count++;
    end
    $display("rst_n swept over %0d cycles of node %0d's read, %0d read before the reset", count, node, kept);
  endtask

  // ring_rst_n swept over a ring access, one ring cycle at a time
  task automatic sweep_ring_rst(input logic [3:0] node, input logic [7:0] address, input int last);
    logic [31:0] value;
    bit answered;
    int returned;
    returned = 0;
    for (int offset = 0; offset <= last; offset++) begin
      fork
        begin
          wait_ring(offset);
          pulse_ring_rst();
        end
        ring_access(1'b1, node, address, 32'(offset + 100), 1'b1, value, answered);
      join
      returned += answered;
      ring_access(1'b0, node, address, 32'd0, 1'b1, value, answered);
      ring_read(node, address, value);
      if (value !== 32'(offset + 100) && value !== 32'(offset + 99)) begin
        fail($sformatf("node %0d register after ring_rst_n at cycle %0d reads %h", node, offset, value));
      end
      ring_write(node, address, 32'(offset + 100));
    end
    $display("ring_rst_n swept over %0d ring cycles of node %0d's access, %0d frames came back", last + 1, node, returned);
  endtask

  // rst_n holds a write in its node before the clk side takes it, and ring_rst_n then drops the request,
  // reach ring cycles after the frame was sent. Both resets end, in either order; the write is lost and
  // never answered.
  task automatic lost_write(input logic [3:0] node, input logic [7:0] address, input logic [31:0] reset_value,
                            input int reach, input bit rst_first);
    logic [31:0] value;
    bit answered;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      ring_access(1'b1, node, address, reset_value ^ 32'h0000_00A5, 1'b1, value, answered);
      begin
        wait_ring(reach + 1);
        ring_rst_n = 1'b0;
        if (rst_first) begin
          wait_ring(2);
          @(negedge clk);
          rst_n = 1'b1;
          wait_ring(RING_RST_CYCLES - 2);
          ring_rst_n = 1'b1;
        end
        else begin
          wait_ring(RING_RST_CYCLES);
          ring_rst_n = 1'b1;
          wait_clk(8);
          rst_n = 1'b1;
        end
      end
    join
    if (answered) begin
      fail($sformatf("node %0d answered a write that rst_n held and ring_rst_n dropped", node));
    end
    wait_ring(2);
    ring_check(node, address, reset_value, "after a write lost to rst_n and ring_rst_n");
  endtask

  task automatic test_sweep();
    longint launched;
    int round_trip;
    int handshake;
    logic [31:0] value;
    extend_deadline(4.0e6);
    iq_background = 1'b1;

    // Round trip of an undisturbed access, in clk cycles; all but about ten ring cycles of hops is handshake
    @(negedge ring_clk);
    launched = clk_cycle;
    ring_read(TOP_NODE, SEQ_CONTROL_ADDR, value);
    round_trip = int'(clk_cycle - launched);
    handshake = round_trip - int'(10.0 * RING_PERIOD_NS / clk_period_ns);
    $display("ring round trip %0d clk cycles", round_trip);

    // Top node: every cycle from before the frame reaches it until it leaves
    sweep_rst(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, 0, handshake + RST_CYCLES + 8, 1);

    // Last copy, whose handshake ends the trip, more coarsely
    sweep_rst(copy_node(7), PERIOD_ADDR, PERIOD_RESET, round_trip - handshake - RST_CYCLES - 8, round_trip + 2,
              sweep_step);

    // A read of copy 6 over the same span
    sweep_rst_read(copy_node(6), PEAK_THRESHOLD_ADDR, PEAK_THRESHOLD_RESET, round_trip - handshake - RST_CYCLES - 8,
                   round_trip + 2, (sweep_step + 1) / 2);

    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'd99);
    sweep_ring_rst(TOP_NODE, SEQ_CONTROL_ADDR, round_trip / 10 + 3);

    // Writes that rst_n holds in their node until ring_rst_n drops them
    lost_write(TOP_NODE, SEQ_CONTROL_ADDR, SEQ_CONTROL_RESET, 4, 1'b1);
    lost_write(copy_node(0), PEAK_THRESHOLD_ADDR, PEAK_THRESHOLD_RESET, 8, 1'b0);
    stop_background();
  endtask

  // Ring restart at a chosen sample. Over silence with CAPTURE_THRESHOLD 0 every copy captures the
  // first candidate of block 0 (t 0, c -2, every metric 0). The stream then rests from decimated
  // sample 1,088 until the SSS search and the DMRS test have ended. Sample 1,087 arrives long after
  // symbol 3 (up to sample 1,077) is loaded, so the ring restarts at 1,088 = 4 x 256 + 64. Blocks 1 to
  // 4 start before it and are skipped, and a window of five blocks ends with no further sample.
  localparam int RESTART_SAMPLE = 4 * 256 + 64;
  localparam int RESTART_WINDOW = 5;

  task automatic test_restart();
    logic [63:0] words [0:MAX_WORDS-1];
    logic [31:0] value;
    bit resting;
    int polls;
    extend_deadline(1.0e6);
    sample_gap = SAMPLE_GAP_MIN;
    for (int copy = 0; copy < 8; copy++) begin
      ring_write(copy_node(copy), CAPTURE_THRESHOLD_ADDR, 32'd0);
      words[7 - copy] = {29'd0, 17'd0, 3'b110, 3'(copy), 12'd0};
    end
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'(RESTART_WINDOW));
    expect_report(words, 8);
    seq_command(32'h1);
    for (int i = 0; i < 8 * RESTART_SAMPLE; i++) begin
      send_sample(32'd0);
    end

    // Every copy is in its capture or its SSS and DMRS when the stream rests
    for (int copy = 0; copy < 8; copy++) begin
      ring_read(copy_node(copy), STATUS_ADDR, value);
      if (value[3:2] == 2'b00) begin
        fail($sformatf("copy %0d STATUS %h when the stream rests, expected a capture in progress", copy, value));
      end
    end
    resting = 1'b1;
    polls = 0;
    while (resting && polls < 200) begin
      resting = 1'b0;
      for (int copy = 0; copy < 8; copy++) begin
        ring_read(copy_node(copy), STATUS_ADDR, value);
        resting |= value[3:2] != 2'b00;
      end
      polls++;
    end
    if (resting) begin
      fail("the copies' SSS search and DMRS test did not end while the stream rested");
    end

    wait_report(2.0e4);
    for (int copy = 0; copy < 8; copy++) begin
      ring_check(copy_node(copy), BLOCKS_ADDR, 32'd1, "BLOCKS after a restart at 4 x 256 + 64");
      ring_check(copy_node(copy), CAPTURES_ADDR, 32'd1, "CAPTURES after a restart at 4 x 256 + 64");
    end
    check_seq_idle(1, 0);
  endtask

  // PEAK_DATA reads aimed into peak-list insertions. With PEAK_THRESHOLD at 0 every correlation
  // offers a peak, and the stream's amplitude grows fourfold every 256 decimated samples, so every
  // peak of block q outranks those of the blocks before it (with seed 9 the reference model gives
  // metrics of 8 to 11, 16 to 18 and 24 to 27 for blocks 0 to 2). An insertion in block q then moves
  // at least the 15q entries of those blocks, and entry 14 changes in every insertion from block 1 on.
  localparam int PEAK_WINDOW = 3;
  localparam int PEAK_ENTRY = 14;
  localparam int BLOCK_INPUTS = 8 * 256;
  localparam int CORRELATIONS = 15;

  // Schedule measured on the RTL. The first insertion of a block begins FIRST_INSERT cycles after the
  // input sample that completes the block's window, and the fifteenth INSERT_SPAN cycles after the
  // first. Correlations take 2,927 or 2,929 cycles, as the ring's grid writes fall, so the stream
  // runs on through the last block to keep that pattern, and the schedule is within two cycles.
  localparam int FIRST_INSERT = 5876;
  localparam int INSERT_SPAN = 40990;

  // A ring read launched at a falling edge of ring_clk reaches copy k's registers ACCESS_NS +
  // k * HOP_NS later, within a clk cycle for the synchronizer
  localparam real ACCESS_NS = 38.4;
  localparam real HOP_NS = 20.0;

  logic [31:0] ramp_state;
  longint window_cycle [0:PEAK_WINDOW-1];
  int windows_filled = 0;

  function automatic logic [31:0] ramp_sample(int index);
    int shift;
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    shift = 8 - 2 * (index / BLOCK_INPUTS);
    if (shift < 2) begin
      shift = 2;
    end
    ramp_state = xorshift(ramp_state);
    real_part = $signed(ramp_state[31:16]) >>> shift;
    imag_part = $signed(ramp_state[15:0]) >>> shift;
    return {real_part, imag_part};
  endfunction

  // The window of block q is complete with input sample 8 (256q + 511) + 7 after START. The stream
  // goes on until the report has ended.
  task automatic stream_ramp();
    ramp_state = xorshift(32'h2468_ACE1 ^ seed);
    for (int i = 0; report_open; i++) begin
      send_sample(ramp_sample(i));
      if ((i + 1) % BLOCK_INPUTS == 0 && i + 1 >= 2 * BLOCK_INPUTS && windows_filled < PEAK_WINDOW) begin
        window_cycle[windows_filled] = iq_last_cycle;
        windows_filled++;
      end
    end
  endtask

  task automatic wait_cycle(longint cycle);
    while (clk_cycle < cycle) begin
      @(negedge clk);
    end
  endtask

  // One aim: entry 14 of a copy read before the insertion, into its middle, and after it
  task automatic aim_peak_read(input int copy, input int block, input int correlation, input int offset,
                               inout int moved);
    logic [31:0] earlier;
    logic [31:0] aimed;
    logic [31:0] after;
    longint insert_cycle;
    longint launch_cycle;
    real lead_ns;
    insert_cycle = window_cycle[block] + FIRST_INSERT + (correlation * INSERT_SPAN + 7) / (CORRELATIONS - 1);
    wait_cycle(insert_cycle - 1500);
    ring_read(copy_node(copy), PEAK_DATA_ADDR, earlier);

    // Launch at the falling edge of ring_clk nearest to the arrival wanted
    lead_ns = ACCESS_NS + real'(copy) * HOP_NS + RING_PERIOD_NS / 2.0;
    launch_cycle = insert_cycle + offset - longint'(lead_ns / clk_period_ns);
    if (clk_cycle >= launch_cycle) begin
      fail($sformatf("aim at block %0d correlation %0d is late by %0d cycles", block, correlation,
                     clk_cycle - launch_cycle));
    end
    wait_cycle(launch_cycle);
    ring_read(copy_node(copy), PEAK_DATA_ADDR, aimed);
    ring_read(copy_node(copy), PEAK_DATA_ADDR, after);
    if (aimed !== after) begin
      fail($sformatf("copy %0d PEAK_DATA in insertion %0d of block %0d reads %h, then %h after it", copy,
                     correlation, block, aimed, after));
    end
    if (after !== earlier) begin
      moved++;
    end
    else begin
      fail($sformatf("copy %0d entry %0d stayed %h through insertion %0d of block %0d", copy, PEAK_ENTRY,
                     after, correlation, block));
    end
  endtask

  task automatic test_peak_reads();
    logic [63:0] words [0:MAX_WORDS-1];
    logic [31:0] value;
    int aims;
    int moved;
    extend_deadline(6.0e5);
    sample_gap = SAMPLE_GAP_MIN;
    for (int copy = 0; copy < 8; copy++) begin
      ring_write(copy_node(copy), PEAK_THRESHOLD_ADDR, 32'd0);
      ring_write(copy_node(copy), CAPTURE_THRESHOLD_ADDR, 32'hFFFF_FFFF);
      ring_write(copy_node(copy), PEAK_INDEX_ADDR, 32'(PEAK_ENTRY));
    end
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'(PEAK_WINDOW));
    words[0] = 64'h1;
    expect_report(words, 1);
    seq_command(32'h1);

    // Aim a few cycles past the middle of the shortest insertion that block q can hold (2 x 15q + 3
    // cycles). A read that lands before the insertion returns the list from before it and fails, while
    // one that lands after it only misses, so the aim leans late.
    aims = 0;
    moved = 0;
    fork
      stream_ramp();
      begin
        for (int block = 1; block < PEAK_WINDOW; block++) begin
          wait (windows_filled > block);
          for (int correlation = 0; correlation < CORRELATIONS; correlation++) begin
            aim_peak_read(aims % 8, block, correlation, 15 * block + 4, moved);
            aims++;
          end
        end
        wait_report(1.0e5);
      end
    join
    $display("%0d PEAK_DATA reads aimed into insertions, entry %0d moved in %0d", aims, PEAK_ENTRY, moved);

    for (int copy = 0; copy < 8; copy++) begin
      ring_read(copy_node(copy), STATUS_ADDR, value);
      if (value[14:8] !== 7'(CORRELATIONS * PEAK_WINDOW) || value[0] !== 1'b0) begin
        fail($sformatf("copy %0d STATUS %h, expected idle with %0d peaks", copy, value, CORRELATIONS * PEAK_WINDOW));
      end
    end
    check_seq_idle(1, 0);
  endtask

  `include "ssb_top_overrun.svh"

  // Main sequence
  initial begin
    #0;
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);
    power_up();
    ready_mode = READY_RANDOM;
    case (test_name)
      "workload": test_workload();
      "empty", "one", "lists": test_report_case(0);
      "stall": test_report_case(replay_samples);
      "capture": test_capture();
      "continuous": test_continuous();
      "tap": test_tap();
      "bist_launch": test_bist_launch();
      "llr": test_llr();
      "resets": test_resets();
      "sweep": test_sweep();
      "restart": test_restart();
      "peak_reads": test_peak_reads();
      "overrun_gap": test_overrun_gap();
      "overrun_reset": test_overrun_reset();
      "overrun_clear": test_overrun_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(200);
    finish_run();
  end

endmodule
