// Faulty fakeram_256x64 for the BIST bench's failing run: one cell of one instance is stuck at 1
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic          we_in,
  input  logic [63:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;
  localparam int FAULT_BIT = 17;

  logic [63:0] memory [256];
  logic [63:0] stuck = '0;
  string path;
  string target;

  // The faulty instance is the one whose path ends in +sram_fault (copy 5's bank B if none is given).
  // The names are declared outside the block, which would otherwise add its own scope to %m.
  initial begin
    path = $sformatf("%m");
    if (!$value$plusargs("sram_fault=%s", target)) target = "dut.u_part_5.u_bank_b.u_mem";
    if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      stuck[FAULT_BIT] = 1'b1;
      $display("fakeram_256x64: %s has bit %0d of word %h stuck at 1", path, FAULT_BIT, FAULT_ADDRESS);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= addr_in == FAULT_ADDRESS ? wd_in | stuck : wd_in;
      end
    end
  end

endmodule
