// Unit testbench of ssb_ring_node across its clk and ring_clk resets
`timescale 1ns/1ps

module ssb_ring_node_tb;

  import ssb_pkg::*;

  localparam logic [3:0] NODE = 4'd0;
  localparam int RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT = 32;
  localparam int CLK_LOW_PS = 470;
  localparam int CLK_HIGH_PS = 471;
  localparam int CLK_PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam int RING_HALF_PERIOD_PS = 5000;
  localparam int SWEEP_SPAN_PS = 3 * CLK_PERIOD_PS;
  localparam int SWEEP_STEP_PS = 50;
  localparam int ERRORS_SHOWN = 10;

  // Ports
  logic                  clk;
  logic                  ring_clk;
  logic                  rst;
  logic                  ring_rst;
  logic                  ring_in_valid;
  logic [RING_WIDTH-1:0] ring_in_data;
  logic                  ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic                  reg_valid;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  reg_ready;

  ssb_ring_node dut (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .clk           (clk),
    .rst           (rst),
    .node_id       (NODE),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ready     (reg_ready)
  );

  // Run control
  int errors;
  string step;

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("[%0t] ERROR %s: %s", $time, step, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS * 1ps);
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  // The ring clock starts off the clk grid, and its edges walk 590 ps
  // against clk each cycle, so every sweep point meets another phase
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

  // Register model
  logic [31:0]           registers [256];
  logic [RING_WIDTH-1:0] sent;
  int                    accesses;
  int                    wrong_accesses;

  assign reg_rdata = registers[reg_addr];

  initial begin
    foreach (registers[address]) registers[address] = $urandom;
  end

  always @(negedge clk) begin
    reg_ready <= $urandom_range(3) != 0;
  end

  // Every access must be the frame that was sent, whole
  always @(posedge clk) begin
    if (rst === 1'b0 && reg_valid === 1'b1 && reg_ready) begin
      accesses++;
      if (reg_write !== sent[RING_WRITE] || reg_addr !== sent[RING_ADDR_LSB +: 8]
          || (reg_write && reg_wdata !== sent[31:0])) begin
        wrong_accesses++;
        fail($sformatf("clk side carried out %s of %h with %h, frame sent was %s of %h with %h",
                       access_name(reg_write), reg_addr, reg_wdata,
                       access_name(sent[RING_WRITE]), sent[RING_ADDR_LSB +: 8], sent[31:0]));
      end
      if (reg_write) registers[reg_addr] <= reg_wdata;
    end
  end

  // Ring monitor
  logic [RING_WIDTH-1:0] answers [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) answers.push_back(ring_out_data);
  end

  // Ring driver
  function automatic logic [RING_WIDTH-1:0] make_frame(input logic write, input logic [3:0] node,
                                                       input logic [7:0] address, input logic [31:0] data);
    logic [RING_WIDTH-1:0] frame;
    frame = '0;
    frame[RING_WRITE] = write;
    frame[RING_NODE_LSB +: 4] = node;
    frame[RING_ADDR_LSB +: 8] = address;
    frame[31:0] = data;
    return frame;
  endfunction

  task automatic ring_send(input logic [RING_WIDTH-1:0] frame);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= frame;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= RING_WIDTH'({$urandom, $urandom});
  endtask

  task automatic wait_answer(output logic [RING_WIDTH-1:0] answer, output bit got);
    int waited;
    waited = 0;
    while (answers.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    got = answers.size() != 0;
    if (got) answer = answers.pop_front();
  endtask

  // One access with no reset, answered with the acknowledge bit and the right data
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    logic [RING_WIDTH-1:0] frame;
    logic [RING_WIDTH-1:0] expected;
    logic [RING_WIDTH-1:0] answer;
    bit got;
    int accesses_before;

    frame = make_frame(write, NODE, address, data);
    expected = frame;
    expected[RING_ACK] = 1'b1;
    if (!write) expected[31:0] = registers[address];
    answers = {};
    sent = frame;
    accesses_before = accesses;
    ring_send(frame);
    wait_answer(answer, got);

    if (!got) begin
      fail($sformatf("frame %h not answered", frame));
    end else if (answer !== expected) begin
      fail($sformatf("frame %h answered with %h, expected %h", frame, answer, expected));
    end
    if (accesses != accesses_before + 1) begin
      fail($sformatf("frame %h carried out %0d times", frame, accesses - accesses_before));
    end
    if (write && registers[address] !== data) begin
      fail($sformatf("register %h holds %h after writing %h", address, registers[address], data));
    end
  endtask

  task automatic check_write_read(input string when);
    logic [7:0] address;
    logic [31:0] data;
    step = when;
    address = 8'($urandom);
    data = $urandom;
    ring_access(1'b1, address, data);
    ring_access(1'b0, address, $urandom);
  endtask

  // Frames for another node pass in one ring_clk cycle
  task automatic check_pass_through();
    logic [RING_WIDTH-1:0] frame;
    logic [RING_WIDTH-1:0] answer;
    bit got;
    int accesses_before;

    step = "pass-through";
    frame = make_frame(1'b1, NODE + 4'd5, 8'h09, 32'd5);
    answers = {};
    accesses_before = accesses;
    ring_send(frame);
    wait_answer(answer, got);
    if (!got || answer !== frame) fail($sformatf("frame %h for another node came out as %h", frame, answer));
    if (accesses != accesses_before) fail($sformatf("frame %h for another node was carried out", frame));
  endtask

  task automatic power_up();
    step = "power-up";
    rst = 1'b1;
    ring_rst = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
  endtask

  // A write waits in the node while rst holds the clk side. ring_rst is
  // asserted, and rst is released offset_ps from the ring_clk edge at which
  // ring_rst acts. The write must then be lost or carried out whole, and
  // never answered.
  int lost_count;
  int whole_count;
  int wrong_count;

  task automatic reset_during_wait(input int offset_ps);
    logic [RING_WIDTH-1:0] frame;
    int accesses_before;
    int wrong_accesses_before;

    step = $sformatf("rst released %0d ps from the ring_rst edge", offset_ps);
    @(negedge clk);
    rst <= 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    frame = make_frame(1'b1, NODE, 8'($urandom_range(255, 1)), $urandom);
    sent = frame;
    answers = {};
    accesses_before = accesses;
    wrong_accesses_before = wrong_accesses;
    ring_send(frame);

    // held, then request, then two clk edges through the synchronizer
    repeat (2) @(negedge ring_clk);

    // ring_rst acts at the rising edge half a ring_clk cycle from here
    ring_rst <= 1'b1;
    fork
      begin
        #((RING_HALF_PERIOD_PS + offset_ps) * 1ps);
        rst <= 1'b0;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst <= 1'b0;
      end
    join
    repeat (4) @(negedge ring_clk);

    if (answers.size() != 0) fail($sformatf("frame %h answered with %h across ring_rst", frame, answers[0]));
    if (reg_valid !== 1'b0) fail("access still waiting for reg_ready");
    if (wrong_accesses != wrong_accesses_before) begin
      wrong_count++;
    end else if (accesses == accesses_before) begin
      lost_count++;
    end else if (accesses == accesses_before + 1) begin
      whole_count++;
    end else begin
      fail($sformatf("frame %h carried out %0d times", frame, accesses - accesses_before));
    end
  endtask

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog expired");
    $display("UNIT FAIL ssb_ring_node");
    $finish;
  end

  initial begin
    errors = 0;
    accesses = 0;
    wrong_accesses = 0;
    power_up();
    check_pass_through();
    check_write_read("write and read after power-up");

    for (int offset_ps = -SWEEP_SPAN_PS; offset_ps <= SWEEP_SPAN_PS; offset_ps += SWEEP_STEP_PS) begin
      reset_during_wait(offset_ps);
      check_write_read($sformatf("write and read after rst released %0d ps from the ring_rst edge", offset_ps));
    end

    $display("sweep: %0d points, %0d lost the access, %0d carried it out whole, %0d carried out another access",
             lost_count + whole_count + wrong_count, lost_count, whole_count, wrong_count);
    if (errors == 0) begin
      $display("UNIT PASS ssb_ring_node");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL ssb_ring_node");
    end
    $finish;
  end

endmodule
