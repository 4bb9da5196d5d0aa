diff -ruN a/rtl/common/ssb_pkg.sv b/rtl/common/ssb_pkg.sv
--- a/rtl/common/ssb_pkg.sv
+++ b/rtl/common/ssb_pkg.sv
@@ -29,7 +29,7 @@
   localparam logic [31:0] TOP_ID = 32'h55B0_0000;
   localparam logic [31:0] COPY_ID = 32'h55B1_0000;
   // IDCODE: the version field comes from tie cells (ssb_version_bit) and changes with each layout
-  localparam logic [3:0] IDCODE_VERSION = 4'h2;
+  localparam logic [3:0] IDCODE_VERSION = 4'h4;
   localparam logic [27:0] IDCODE_PART = 28'h55B_0001;
 
   // Sequencer commands on seq_op
diff -ruN a/rtl/top/ssb_iq_overrun.sv b/rtl/top/ssb_iq_overrun.sv
--- a/rtl/top/ssb_iq_overrun.sv
+++ b/rtl/top/ssb_iq_overrun.sv
@@ -0,0 +1,41 @@
+// Sticky flag for IQ samples that arrive closer than the copies can take them.
+// A down-counter starts at 31 on each valid sample, so a sample seen while it
+// is still above zero came fewer than 32 cycles after the one before. The
+// first sample after reset finds the counter at zero and never sets the flag.
+module ssb_iq_overrun (
+  input  logic clk,
+  input  logic rst,
+  input  logic sample_valid,
+  input  logic clear,
+  output logic overrun
+);
+
+  localparam int SPACING = 32;
+
+  logic [4:0] holdoff;
+  logic       early;
+
+  assign early = sample_valid && holdoff != '0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holdoff <= '0;
+    end else if (sample_valid) begin
+      holdoff <= 5'(SPACING - 1);
+    end else if (holdoff != '0) begin
+      holdoff <= holdoff - 5'd1;
+    end
+  end
+
+  // A clear in the cycle of an overrun loses to it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overrun <= 1'b0;
+    end else if (early) begin
+      overrun <= 1'b1;
+    end else if (clear) begin
+      overrun <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/ssb_top.sv b/rtl/top/ssb_top.sv
--- a/rtl/top/ssb_top.sv
+++ b/rtl/top/ssb_top.sv
@@ -128,6 +128,7 @@
   logic                   command_write;
   logic [10:0]            command_data;
   logic [31:0]            seq_status;
+  logic [31:0]            top_status;
 
   ssb_top_regs u_regs (
     .clk          (clk),
@@ -143,7 +144,7 @@
     .raster_step  (raster_step),
     .command_write(command_write),
     .command_data (command_data),
-    .seq_status   (seq_status)
+    .seq_status   (top_status)
   );
 
   // Hypothesis sequencer; its output register is the first stage
@@ -170,6 +171,24 @@
     .status       (seq_status)
   );
 
+  // IQ overrun flag, SEQ_STATUS bit 2, cleared by SEQ_COMMAND bit 11
+  localparam int OVERRUN_CLEAR_BIT = 11;
+
+  logic iq_overrun;
+  logic overrun_clear;
+
+  assign overrun_clear = command_write && reg_wdata[OVERRUN_CLEAR_BIT];
+
+  ssb_iq_overrun u_iq_overrun (
+    .clk         (clk),
+    .rst         (rst),
+    .sample_valid(iq_valid_pin),
+    .clear       (overrun_clear),
+    .overrun     (iq_overrun)
+  );
+
+  assign top_status = {seq_status[31:3], iq_overrun, seq_status[1:0]};
+
   // Commands for each half of the row, second stage
   logic [1:0]              seq_valid_half;
   logic [COPIES-1:0][1:0]  seq_op_half;
