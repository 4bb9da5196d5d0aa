// BIST controller in the clk domain, launched and read through the TAP.
// It synchronizes the TAP's select and launch toggle, sends one bist_start to all
// copies, and counts clk cycles until every copy reports done. The fail bits and
// the count are written only at a run's end, and done is cleared by a launch or a
// reset, so they are stable whenever the TAP sees done through its synchronizer.
module ssb_bist_ctrl
  import ssb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   bist_select,
  input  logic                   bist_launch,
  input  logic [COPIES-1:0]      copy_done,
  input  logic [COPIES-1:0][3:0] copy_fail,
  output logic                   bist_en,
  output logic                   bist_start,
  output logic                   done,
  output logic [31:0]            fail,
  output logic [15:0]            cycles
);

  // Select and launch from tck
  logic select_sync;
  logic launch_sync;

  ssb_sync #(
    .WIDTH(2)
  ) u_tck_sync (
    .clk     (clk),
    .reset   (rst),
    .async_in({bist_launch, bist_select}),
    .sync_out({launch_sync, select_sync})
  );

  assign bist_en = select_sync;

  // Launch edge. The toggle is taken one cycle behind the select, because both
  // change together on a BIST_CTRL update and may settle a cycle apart. The settle
  // delay hides the toggle's return to its TAP value after a core reset.
  logic       launch_delayed;
  logic       launch_seen;
  logic [3:0] settle;
  logic       launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_delayed <= 1'b0;
      launch_seen <= 1'b0;
      settle <= '0;
    end else begin
      launch_delayed <= launch_sync;
      launch_seen <= launch_delayed;
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign launch = settle[3] && select_sync && launch_delayed != launch_seen;

  // Copy results at the top's pins
  logic [COPIES-1:0]      copy_done_reg;
  logic [COPIES-1:0][3:0] copy_fail_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_done_reg <= '0;
      copy_fail_reg <= '0;
    end else begin
      copy_done_reg <= copy_done;
      copy_fail_reg <= copy_fail;
    end
  end

  // Run. Done from the previous run is ignored for the first 16 cycles, until the
  // launch has reached every engine and cleared it.
  logic        running;
  logic [15:0] run_count;
  logic        finish;

  assign finish = running && &copy_done_reg && run_count[15:4] != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      run_count <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= launch;
      if (launch) begin
        running <= 1'b1;
        run_count <= '0;
      end else if (!select_sync || finish) begin
        running <= 1'b0;
      end else if (running && run_count != 16'hFFFF) begin
        run_count <= run_count + 16'd1;
      end
    end
  end

  // Held results. A reset clears done alone: the TAP's done synchronizer stays
  // high for two tck edges after done falls, and a capture in that time must
  // still find the run's fail bits and count.
  always_ff @(posedge clk) begin
    if (rst || launch) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !launch && finish) begin
      fail <= copy_fail_reg;
      cycles <= run_count;
    end
  end

endmodule
