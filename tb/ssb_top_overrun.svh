// IQ overrun flag runs, included in ssb_top_tb

  localparam int OVERRUN_HOLDOFF = 31;
  localparam logic [31:0] CLEAR_OVERRUN = 32'h0000_0800;

  // The top's clk side leaves reset two cycles after rst_n rises, so iq_valid in the cycle in which
  // rst_n rises and in the next is not taken
  localparam int RST_END_CYCLES = 2;

  // Bench model of SEQ_STATUS.iq_overrun, kept as bounds on the flag. A clear narrows the flag to the
  // overruns seen while its ring access was in flight, since its cycle is not known here.
  int holdoff = 0;
  int rst_end_edges = 0;
  bit overrun_low = 1'b0;
  bit overrun_high = 1'b0;
  bit overrun_seen = 1'b0;
  bit overrun_in_clear = 1'b0;
  bit clear_in_flight = 1'b0;
  int overrun_resets = 0;
  int overrun_count = 0;
  int status_reads = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      holdoff = 0;
      overrun_low = 1'b0;
      overrun_high = 1'b0;
      overrun_in_clear = 1'b0;
      rst_end_edges = RST_END_CYCLES;
      overrun_resets++;
    end
    else if (rst_end_edges > 0) begin
      rst_end_edges--;
    end
    else if (iq_valid === 1'b1) begin
      if (holdoff > 0) begin
        overrun_low = 1'b1;
        overrun_high = 1'b1;
        overrun_in_clear |= clear_in_flight;
        overrun_count++;
      end
      holdoff = OVERRUN_HOLDOFF;
    end
    else if (holdoff > 0) begin
      holdoff--;
    end
    overrun_seen |= overrun_high;
  end

  // SEQ_STATUS read, with bit 2 held to the model's bounds over the access
  task automatic read_status(input bit may_drop, output logic [31:0] value, output bit answered);
    bit lowest;
    int resets;
    lowest = overrun_low;
    resets = overrun_resets;
    overrun_seen = overrun_high;
    ring_access(1'b0, TOP_NODE, SEQ_STATUS_ADDR, 32'd0, may_drop, value, answered);
    if (!answered) begin
      return;
    end
    status_reads++;
    if (resets != overrun_resets) begin
      lowest = 1'b0;
    end
    if (value[2] !== 1'b0 && value[2] !== 1'b1) begin
      fail($sformatf("SEQ_STATUS %h has an unknown iq_overrun", value));
    end
    else if (value[2] < lowest || value[2] > overrun_seen) begin
      fail($sformatf("SEQ_STATUS %h: iq_overrun %b, the stream gives %s", value, value[2],
                     lowest ? "1" : (overrun_seen ? "0 or 1" : "0")));
    end
  endtask

  // SEQ_COMMAND write; with bit 11 the model keeps only the overruns met during the access. A clear whose
  // answer was lost may or may not have acted.
  task automatic write_command(input logic [31:0] command, input bit may_drop, output bit answered);
    logic [31:0] unused;
    overrun_in_clear = 1'b0;
    clear_in_flight = 1'b1;
    ring_access(1'b1, TOP_NODE, SEQ_COMMAND_ADDR, command, may_drop, unused, answered);
    clear_in_flight = 1'b0;
    if (command[11]) begin
      overrun_low = 1'b0;
      if (answered) begin
        overrun_high = overrun_in_clear;
      end
    end
  endtask

  task automatic clear_overrun();
    bit answered;
    write_command(CLEAR_OVERRUN, 1'b0, answered);
  endtask

  // The flag as the test expects it; the model must agree, or the test itself is wrong
  task automatic check_overrun(input bit expected, input string when);
    logic [31:0] value;
    bit answered;
    if (overrun_low != expected || overrun_high != expected) begin
      fail($sformatf("bench model gives iq_overrun %b to %b %s, the test expects %b", overrun_low, overrun_high,
                     when, expected));
    end
    read_status(1'b0, value, answered);
    if (value[2] !== expected) begin
      fail($sformatf("iq_overrun %b %s, expected %b", value[2], when, expected));
    end
  endtask

  // Valid cycles at the given clk_cycle values, called on a falling edge of clk
  task automatic send_valid_cycles(input longint cycles [$]);
    int i;
    i = 0;
    while (i < cycles.size()) begin
      if (clk_cycle > cycles[i]) begin
        fail($sformatf("bench: valid cycle %0d planned for a past cycle", cycles[i]));
        i++;
      end
      else begin
        iq_valid = clk_cycle == cycles[i];
        if (iq_valid) begin
          iq_state = xorshift(iq_state);
          iq_data = iq_state;
          iq_last_cycle = clk_cycle;
          i++;
        end
        @(negedge clk);
      end
    end
    iq_valid = 1'b0;
  endtask

  // A burst with the given gaps, from this cycle when called on a falling edge of clk, else from the next
  task automatic send_burst(input int gaps [$], input bit at_once);
    longint cycles [$];
    if (!at_once) begin
      @(negedge clk);
    end
    cycles.push_back(clk_cycle);
    foreach (gaps[i]) begin
      cycles.push_back(cycles[i] + longint'(gaps[i]));
    end
    send_valid_cycles(cycles);
  endtask

  task automatic send_one(input bit at_once);
    int none [$];
    send_burst(none, at_once);
  endtask

  task automatic set_overrun();
    send_burst('{1}, 1'b0);
  endtask

  function automatic int random_gap();
    int pick;
    pick = random_range(0, 15);
    if (pick < 12) begin
      return 29 + pick % 6;
    end
    else if (pick == 12) begin
      return 1;
    end
    else if (pick == 13) begin
      return random_range(2, 28);
    end
    return random_range(35, 64);
  endfunction

  // One burst after a quiet spell, then the flag, cleared again where it is set
  task automatic gap_case(input int gaps [$], input string name);
    bit expected;
    expected = 1'b0;
    foreach (gaps[i]) begin
      expected |= gaps[i] < SAMPLE_GAP_MIN;
    end
    if (clk_cycle - iq_last_cycle < 40) begin
      wait_clk(40);
    end
    send_burst(gaps, 1'b0);
    check_overrun(expected, $sformatf("after %s (gaps %p)", name, gaps));
    if (expected) begin
      clear_overrun();
      check_overrun(1'b0, $sformatf("after a clear of %s", name));
    end
  endtask

  task automatic test_overrun_gap();
    int gaps [$];
    int stream [$];
    bit stream_done;
    logic [31:0] value;
    bit answered;
    extend_deadline(2.0e5);
    check_overrun(1'b0, "after power-up");

    // Boundary
    gap_case('{32, 32, 32, 32, 32}, "32 apart");
    gap_case('{31}, "31 apart");
    gap_case('{1}, "back to back");
    gap_case('{1, 1, 1, 1, 1, 1}, "valid held for seven cycles");
    gap_case('{33, 33, 33}, "33 apart");
    gap_case('{30}, "30 apart");
    gap_case('{32, 31}, "31 after 32");
    gap_case('{31, 32, 32}, "32 after 31");
    gap_case('{40, 32, 33, 32}, "32 and more apart");
    gap_case('{16, 16}, "16 apart");

    // Random mix around the boundary
    for (int i = 0; i < 24; i++) begin
      gaps.delete();
      repeat (random_range(1, 3)) gaps.push_back(random_gap());
      gap_case(gaps, $sformatf("random burst %0d", i));
    end

    // A stream 32 and 33 apart read all the while, one sample 31 apart in its middle
    for (int i = 0; i < 30; i++) begin
      stream.push_back(i == 20 ? 31 : 32 + random_range(0, 1));
    end
    stream_done = 1'b0;
    fork
      begin
        send_burst(stream, 1'b0);
        stream_done = 1'b1;
      end
      while (!stream_done) begin
        read_status(1'b0, value, answered);
      end
    join
    check_overrun(1'b1, "after a stream with one sample 31 apart");
    clear_overrun();
    check_overrun(1'b0, "after the stream's clear");
    $display("overrun gaps: %0d overruns, %0d SEQ_STATUS reads checked", overrun_count, status_reads);

    nominal_stream();
  endtask

  // ring_rst_n at its minimum length, released so that the next ring access presents its frame offset
  // ring_clk cycles after the cycle in which ring_rst_n rises
  task automatic ring_rst_before_frame(input int offset);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RST_CYCLES - 1) @(negedge ring_clk);
    if (offset == 0) begin
      fork
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join_none
    end
    else begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      wait_ring(offset - 1);
    end
  endtask

  localparam int RING_SETTLE_CYCLES = 2;

  task automatic pulse_rst_and_ring_rst();
    fork
      begin
        #(real'(random_main() % 6000) / 1000.0);
        pulse_rst();
      end
      begin
        #(real'(random_main() % 6000) / 1000.0);
        pulse_ring_rst();
      end
    join
  endtask

  localparam int RESET_RST_N = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_TAP = 2;
  localparam int RESET_RST_N_AND_RING = 3;
  localparam int RESET_ALL = 4;

  // rst_n at its minimum length, then valid cycles counted from the falling edge of clk on which it rises
  task automatic valids_after_rst(input int offsets [$]);
    longint cycles [$];
    pulse_rst();
    foreach (offsets[i]) begin
      cycles.push_back(clk_cycle + longint'(offsets[i]));
    end
    send_valid_cycles(cycles);
  endtask

  // Frames presented in the cycle in which ring_rst_n rises and in the next are dropped, and one in the
  // cycle after those is taken
  task automatic ring_rst_end();
    logic [31:0] value;
    bit answered;
    set_overrun();
    for (int offset = 0; offset <= RING_SETTLE_CYCLES; offset++) begin
      ring_rst_before_frame(offset);
      read_status(1'b1, value, answered);
      if (answered != (offset == RING_SETTLE_CYCLES)) begin
        fail($sformatf("SEQ_STATUS read presented in ring cycle R+%0d (ring_rst_n rises in R) was %s", offset,
                       answered ? "answered, expected its frame dropped" : "dropped, expected it taken"));
      end
      else if (answered && value[2] !== 1'b1) begin
        fail($sformatf("SEQ_STATUS %h read in ring cycle R+%0d, expected iq_overrun set", value, offset));
      end
    end
    for (int offset = 0; offset <= RING_SETTLE_CYCLES; offset++) begin
      ring_rst_before_frame(offset);
      write_command(CLEAR_OVERRUN, 1'b1, answered);
      if (answered != (offset == RING_SETTLE_CYCLES)) begin
        fail($sformatf("clear presented in ring cycle R+%0d (ring_rst_n rises in R) was %s", offset,
                       answered ? "answered, expected its frame dropped" : "dropped, expected it taken"));
      end
      if (offset < RING_SETTLE_CYCLES) begin
        read_status(1'b0, value, answered);
        if (value[2] !== 1'b1) begin
          fail($sformatf("SEQ_STATUS %h after a clear presented in ring cycle R+%0d, expected iq_overrun still set",
                         value, offset));
        end
      end
    end
    check_overrun(1'b0, $sformatf("after a clear presented in ring cycle R+%0d", RING_SETTLE_CYCLES));
  endtask

  task automatic test_overrun_reset();
    logic [31:0] value;
    bit answered;
    string name;
    bit kept;
    int after_release [3] = '{RST_END_CYCLES, RST_END_CYCLES + 1, 8};
    extend_deadline(3.0e5);

    // rst_n clears a set flag
    set_overrun();
    pulse_rst();
    check_overrun(1'b0, "after rst_n cleared a set flag");

    // Valids in the cycle in which rst_n rises and in the next are not taken, the first one taken after them
    // sets nothing, and one 31 cycles after that sets the flag
    valids_after_rst('{0, 1, 2});
    check_overrun(1'b0, "after valids in the cycle in which rst_n rises and the next two");
    valids_after_rst('{0, 1, 2, 33});
    check_overrun(1'b1, "after valids in the cycle in which rst_n rises, the next two, and 31 cycles later");
    valids_after_rst('{1, 32});
    check_overrun(1'b0, "after valids in the cycle after rst_n rises and 31 cycles later");

    // Valids before and soon after rst_n
    foreach (after_release[i]) begin
      send_one(1'b0);
      valids_after_rst('{after_release[i]});
      check_overrun(1'b0, $sformatf("after valids before rst_n and %0d cycles after it rose", after_release[i]));
    end

    // A valid during rst_n is ignored, so one 11 cycles later sets nothing
    fork
      pulse_rst();
      begin
        wait_clk(10);
        send_one(1'b1);
      end
    join
    wait_clk(5);
    send_one(1'b1);
    check_overrun(1'b0, "after a valid during rst_n and one after it");

    // ring_rst_n alone and trst_n alone leave a set flag set
    set_overrun();
    pulse_ring_rst();
    wait_ring(RING_SETTLE_CYCLES);
    check_overrun(1'b1, "after ring_rst_n alone");
    pulse_trst();
    check_overrun(1'b1, "after trst_n alone");

    // Ring accesses in the first cycle after trst_n
    set_overrun();
    pulse_trst();
    read_status(1'b0, value, answered);
    if (value[2] !== 1'b1) begin
      fail($sformatf("SEQ_STATUS %h read in the first cycle after trst_n, expected iq_overrun set", value));
    end
    pulse_trst();
    clear_overrun();
    check_overrun(1'b0, "after a clear in the first cycle after trst_n");

    // Read and clear waiting across rst_n
    set_overrun();
    fork
      pulse_rst();
      begin
        wait_clk(RST_CYCLES - 8);
        read_status(1'b0, value, answered);
      end
    join
    if (value[2] !== 1'b0) begin
      fail($sformatf("SEQ_STATUS %h read across rst_n, expected iq_overrun clear", value));
    end
    fork
      pulse_rst();
      begin
        wait_clk(RST_CYCLES - 8);
        clear_overrun();
      end
    join
    send_burst('{30}, 1'b0);
    check_overrun(1'b1, "after a clear that waited across rst_n and samples 30 apart");
    pulse_rst();
    clear_overrun();
    check_overrun(1'b0, "after a clear in the first cycle after rst_n");

    // Resets in mid-traffic
    sample_gap = SAMPLE_GAP_MIN;
    for (int kind = RESET_RST_N; kind <= RESET_ALL; kind++) begin
      stop_background();
      set_overrun();
      iq_background = 1'b1;
      wait_clk(random_range(40, 200));
      kept = kind == RESET_RING || kind == RESET_TAP;
      fork
        begin
          wait_ring(random_range(1, 20));
          case (kind)
            RESET_RST_N: pulse_rst();
            RESET_RING: pulse_ring_rst();
            RESET_TAP: pulse_trst();
            RESET_RST_N_AND_RING: pulse_rst_and_ring_rst();
            default: pulse_all_resets();
          endcase
        end
        read_status(1'b1, value, answered);
      join
      wait_ring(RING_SETTLE_CYCLES);
      case (kind)
        RESET_RST_N: name = "rst_n";
        RESET_RING: name = "ring_rst_n";
        RESET_TAP: name = "trst_n";
        RESET_RST_N_AND_RING: name = "rst_n and ring_rst_n";
        default: name = "all three resets";
      endcase
      check_overrun(kept, $sformatf("after %s in mid-traffic", name));
      if (kept) begin
        clear_overrun();
        check_overrun(1'b0, $sformatf("after a clear following %s", name));
      end
    end
    stop_background();
    tap_idle();
    tap_check_idcode("after the overrun resets");

    // The end of ring_rst_n
    ring_rst_end();
    $display("overrun resets: %0d overruns, %0d SEQ_STATUS reads checked, %0d frames dropped", overrun_count,
             status_reads, ring_drops);
  endtask

  // The clear against an overrun. The clear's frame is launched at a set phase of ring_clk against clk,
  // so its clk-side cycle stands at the same offset from the anchor in every trial, and an overrun is
  // swept over that offset.
  localparam int LAUNCH_WINDOW_PS = 20;
  localparam int LAUNCH_RING_CYCLES = 4;

  real clk_rise_ns = 0.0;
  always @(posedge clk) clk_rise_ns = $realtime;

  function automatic int period_ps();
    return int'(clk_period_ns * 1000.0);
  endfunction

  // Phase at a time ahead, in ps after the last rising edge of clk
  function automatic int clk_phase_ps(real ahead_ns);
    return int'(($realtime + ahead_ns - clk_rise_ns) * 1000.0) % period_ps();
  endfunction

  // Least distance from a rising edge of clk of the anchor and of the first three ring_clk edges that
  // take the frame
  function automatic int phase_margin(int phase);
    int margin;
    int edge_phase;
    int ring_ps;
    int anchor_ps;
    ring_ps = int'(RING_PERIOD_NS * 1000.0);
    anchor_ps = (LAUNCH_RING_CYCLES * ring_ps + ring_ps / 2) % period_ps();
    margin = period_ps();
    for (int k = -1; k < 3; k++) begin
      edge_phase = k < 0 ? (phase - anchor_ps + period_ps()) % period_ps() : (phase + k * ring_ps) % period_ps();
      margin = edge_phase < margin ? edge_phase : margin;
      margin = period_ps() - edge_phase < margin ? period_ps() - edge_phase : margin;
    end
    return margin;
  endfunction

  task automatic wait_launch_phase(input int target, output longint anchor, output real anchor_ns);
    int phase;
    int tries;
    tries = 0;
    do begin
      @(negedge ring_clk);
      phase = clk_phase_ps(real'(LAUNCH_RING_CYCLES) * RING_PERIOD_NS + RING_PERIOD_NS / 2.0);
      tries++;
    end while ((phase - target + period_ps()) % period_ps() >= LAUNCH_WINDOW_PS && tries < 5000);
    if (tries >= 5000) begin
      fail($sformatf("bench: ring_clk never reached phase %0d ps", target));
    end
    anchor = clk_cycle;
    anchor_ns = $realtime;
  endtask

  // Valid cycles at offsets from the anchor, a clear launched from it, then the flag
  task automatic clear_trial(input int target, input int offsets [$], output bit flag, output int launched,
                             output int returned);
    longint anchor;
    real anchor_ns;
    longint cycles [$];
    logic [31:0] value;
    bit answered;
    wait_launch_phase(target, anchor, anchor_ns);
    foreach (offsets[i]) begin
      cycles.push_back(anchor + longint'(offsets[i]));
    end
    fork
      begin
        wait_ring(LAUNCH_RING_CYCLES - 1);
        write_command(CLEAR_OVERRUN, 1'b0, answered);
      end
      begin
        @(negedge clk);
        send_valid_cycles(cycles);
      end
    join
    launched = int'((ring_launch_ns - anchor_ns) / clk_period_ns);
    returned = int'((ring_return_ns - anchor_ns) / clk_period_ns);
    read_status(1'b0, value, answered);
    flag = value[2];
  endtask

  task automatic expect_trial(input int target, input int offsets [$], input bit expected, input string name);
    bit flag;
    int launched;
    int returned;
    clear_trial(target, offsets, flag, launched, returned);
    if (flag !== expected) begin
      fail($sformatf("phase %0d ps, valids at %p: iq_overrun %b %s, expected %b", target, offsets, flag, name,
                     expected));
    end
  endtask

  // Sweep one valid pair over the clear; the first offset that keeps the flag set is the clear's cycle
  task automatic sweep_clear(input int target);
    bit flag;
    int launched;
    int returned;
    int low;
    int high;
    int middle;
    int trials;

    // An overrun before the frame is sent is cleared, and one after the answer has come back is kept
    low = 10;
    clear_trial(target, '{low - 8, low}, flag, launched, returned);
    if (flag !== 1'b0) begin
      fail($sformatf("phase %0d ps: an overrun before the clear was sent is still set after it", target));
    end
    high = returned + 2;
    clear_trial(target, '{high - 8, high}, flag, launched, returned);
    if (flag !== 1'b1) begin
      fail($sformatf("phase %0d ps: an overrun after the clear's answer was lost", target));
    end
    trials = 2;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      clear_trial(target, '{middle - 8, middle}, flag, launched, returned);
      trials++;
      if (flag) begin
        high = middle;
      end
      else begin
        low = middle;
      end
    end
    if (high <= launched) begin
      fail($sformatf("phase %0d ps: the clear acts at anchor + %0d, before its frame was sent at + %0d", target, high,
                     launched));
    end

    // Around that cycle, again
    for (int offset = high - 3; offset <= high + 3; offset++) begin
      expect_trial(target, '{offset - 8, offset}, offset >= high, "around the clear");
      trials++;
    end

    // Every valid reloads the counter, an overrun too: the overrun before the clear is cleared, and a valid
    // 31 cycles after it, past the clear, sets the flag again, where one 32 cycles after it does not
    expect_trial(target, '{high - 18, high - 10, high + 21}, 1'b1, "31 after a cleared overrun");
    expect_trial(target, '{high - 18, high - 10, high + 22}, 1'b0, "32 after a cleared overrun");

    // Pairs across the clear
    expect_trial(target, '{high - 18, high + 13}, 1'b1, "31 apart across the clear");
    expect_trial(target, '{high - 18, high + 14}, 1'b0, "32 apart across the clear");
    $display("clear at phase %0d ps: frame sent at anchor + %0d, answered at + %0d; an overrun at + %0d or later is kept, one at + %0d is cleared (%0d trials)",
             target, launched, returned, high, high - 1, trials + 4);
  endtask

  task automatic check_sequencer(input logic [31:0] value, input bit busy, input int ignored, input string when);
    if (value[0] !== busy || value[31:24] !== 8'(ignored)) begin
      fail($sformatf("SEQ_STATUS %h %s, expected busy %b and %0d commands ignored", value, when, busy, ignored));
    end
  endtask

  task automatic test_overrun_clear();
    logic [31:0] value;
    bit answered;
    int first;
    int second;
    extend_deadline(5.0e5);

    // Other writes with bit 11 set, and other reads
    set_overrun();
    ring_write(TOP_NODE, SEQ_CONTROL_ADDR, 32'h0000_0803);
    ring_write(TOP_NODE, RASTER_STEP_ADDR + 8'd2, 32'h0000_0811);
    ring_write(TOP_NODE, SEQ_STATUS_ADDR, 32'hFFFF_FFFF);
    ring_write(copy_node(0), PEAK_THRESHOLD_ADDR, PEAK_THRESHOLD_RESET | CLEAR_OVERRUN);
    ring_check(TOP_NODE, SEQ_COMMAND_ADDR, 32'd0, "SEQ_COMMAND with iq_overrun set");
    check_overrun(1'b1, "after writes with bit 11 set to other registers");
    ring_check(TOP_NODE, TOP_ID_ADDR, TOP_ID_VALUE, "ID with iq_overrun set");
    ring_check(TOP_NODE, SEQ_CONTROL_ADDR, 32'h0000_0003, "SEQ_CONTROL with iq_overrun set");
    ring_check(TOP_NODE, RASTER_STEP_ADDR + 8'd2, 32'h0000_0011, "RASTER_STEP with iq_overrun set");
    ring_check(TOP_NODE, 8'h05, 32'd0, "unused address 05 with iq_overrun set");
    ring_check(TOP_NODE, 8'h83, 32'd0, "unused address 83 with iq_overrun set");

    // Clear alone
    clear_overrun();
    read_status(1'b0, value, answered);
    if (value !== 32'd0) begin
      fail($sformatf("SEQ_STATUS %h after a clear alone while idle, expected 0", value));
    end

    // Clear with START
    set_overrun();
    write_command(CLEAR_OVERRUN | 32'h1, 1'b0, answered);
    check_overrun(1'b0, "after a clear with START");
    read_status(1'b0, value, answered);
    check_sequencer(value, 1'b1, 0, "after a clear with START");

    // While busy, a clear alone is not counted, and with START only the START is ignored
    set_overrun();
    clear_overrun();
    check_overrun(1'b0, "after a clear alone while busy");
    read_status(1'b0, value, answered);
    check_sequencer(value, 1'b1, 0, "after a clear alone while busy");
    set_overrun();
    seq_command(32'h1);
    check_overrun(1'b1, "after a START without the clear bit");
    write_command(CLEAR_OVERRUN | 32'h1, 1'b0, answered);
    check_overrun(1'b0, "after a clear with START while busy");
    read_status(1'b0, value, answered);
    check_sequencer(value, 1'b1, 2, "after two STARTs while busy");
    pulse_rst();

    // The clear against an overrun, from two phases of ring_clk far from the edges of clk
    first = 0;
    for (int phase = 0; phase < period_ps(); phase++) begin
      if (phase_margin(phase) > phase_margin(first)) begin
        first = phase;
      end
    end
    second = (first + period_ps() / 2) % period_ps();
    for (int phase = 0; phase < period_ps(); phase++) begin
      int distance;
      distance = (phase - first + period_ps()) % period_ps();
      if (distance > period_ps() / 4 && distance < period_ps() - period_ps() / 4 &&
          phase_margin(phase) > phase_margin(second)) begin
        second = phase;
      end
    end
    sweep_clear(first);
    sweep_clear(second);
    $display("overrun clear: %0d overruns, %0d SEQ_STATUS reads checked", overrun_count, status_reads);
  endtask

  // The workload's stream at its own rate, 32 cycles apart, then at 30.72 MS/s, read all the while
  localparam int NOMINAL_SAMPLES = 1024;
  localparam int NOMINAL_TAIL = 256;

  task automatic nominal_stream();
    logic [31:0] value;
    bit answered;
    bit stream_done;
    int gaps [$];
    int position;
    int previous;
    load_case();
    configure_case(1'b0);
    extend_deadline(real'((start_sample + NOMINAL_SAMPLES) * sample_gap + NOMINAL_TAIL * 35 + 40000) *
                    clk_period_ns);
    drive_samples(0, start_sample);
    seq_command(32'h1);
    stream_done = 1'b0;
    fork
      begin
        drive_samples(start_sample, start_sample + NOMINAL_SAMPLES);

        // 30.72 MS/s at 1.0625 GHz is 34.59 cycles a sample
        previous = 0;
        for (int i = 1; i <= NOMINAL_TAIL; i++) begin
          position = int'((longint'(i) * 106250) / 3072);
          gaps.push_back(position - previous);
          previous = position;
        end
        wait_clk(SAMPLE_GAP_MIN);
        send_burst(gaps, 1'b0);
        stream_done = 1'b1;
      end
      while (!stream_done) begin
        read_status(1'b0, value, answered);
        if (value[2] !== 1'b0) begin
          fail($sformatf("SEQ_STATUS %h during the nominal stream", value));
        end
      end
    join
    check_overrun(1'b0, "at the end of the nominal stream");
    read_status(1'b0, value, answered);
    check_sequencer(value, 1'b1, 0, "at the end of the nominal stream");
    $display("overrun nominal: %0d samples, %0d SEQ_STATUS reads checked", samples_sent + NOMINAL_TAIL,
             status_reads);
  endtask
