// SSS search and PBCH DMRS test on the captured SSB in the grid.
// The backend owns the grid from cap_done until its done pulse. Its read data
// is registered once here and shared by both units, which run one after the
// other: the DMRS test starts with the identity that the SSS search found.
module ssb_backend
  import ssb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] grid_rdata,
  output logic         be_grid_ce,
  output logic [7:0]   be_grid_addr,
  output logic         done,
  output logic [9:0]   nid,
  output logic [2:0]   ibar,
  output logic [15:0]  sss_metric,
  output logic [5:0]   dmrs_metric,
  output logic [31:0]  sss_cycles,
  output logic [31:0]  dmrs_cycles
);

  // M16: leading-one position and the ten bits below it
  function automatic logic [15:0] mantissa16(input logic [45:0] value);
    logic [15:0] result;
    result = '0;
    for (int e = 1; e < 46; e++) begin
      if (value[e]) begin
        result = {6'(e), 10'({value, 10'd0} >> e)};
      end
    end
    return result;
  endfunction

  logic         busy;
  logic         grid_clk;
  logic [127:0] grid_word;
  logic         sss_start;
  logic         sss_done;
  logic         sss_ce;
  logic [7:0]   sss_addr;
  logic [9:0]   sss_nid;
  logic [45:0]  sss_power;
  logic         dmrs_done;
  logic         dmrs_ce;
  logic [7:0]   dmrs_addr;
  logic [2:0]   dmrs_ibar;
  logic [5:0]   dmrs_metric6;

  assign sss_start = start & ~busy;

  // Grid read data register
  ssb_clock_gate u_grid_gate (
    .clk      (clk),
    .enable   (busy),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (rst) begin
      grid_word <= '0;
    end else begin
      grid_word <= grid_rdata;
    end
  end

  // Units drive zero while idle
  assign be_grid_ce = sss_ce | dmrs_ce;
  assign be_grid_addr = sss_addr | dmrs_addr;

  ssb_sss u_sss (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (sss_start),
    .grid_word (grid_word),
    .grid_ce   (sss_ce),
    .grid_addr (sss_addr),
    .done      (sss_done),
    .best_nid  (sss_nid),
    .best_power(sss_power),
    .cycles    (sss_cycles)
  );

  ssb_dmrs u_dmrs (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (sss_done),
    .nid         (sss_nid),
    .grid_word   (grid_word),
    .grid_ce     (dmrs_ce),
    .grid_addr   (dmrs_addr),
    .done        (dmrs_done),
    .best_ibar   (dmrs_ibar),
    .best_metric6(dmrs_metric6),
    .cycles      (dmrs_cycles)
  );

  // Results, held until the next run ends
  logic [15:0] sss_metric_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      nid <= '0;
      ibar <= '0;
      sss_metric <= '0;
      sss_metric_next <= '0;
      dmrs_metric <= '0;
    end else begin
      done <= dmrs_done;
      if (sss_start) begin
        busy <= 1'b1;
      end else if (dmrs_done) begin
        busy <= 1'b0;
      end
      if (sss_done) begin
        sss_metric_next <= mantissa16(sss_power);
      end
      if (dmrs_done) begin
        nid <= sss_nid;
        ibar <= dmrs_ibar;
        sss_metric <= sss_metric_next;
        dmrs_metric <= dmrs_metric6;
      end
    end
  end

endmodule
