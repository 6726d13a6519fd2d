--- a/rtl/pme_regs.sv
+++ b/rtl/pme_regs.sv
@@ -58,7 +58,6 @@
   localparam int          FIFO_DEPTH  = 8;
 
   localparam logic [15:0] SETTLE_FLOOR = 16'(SETTLE_MIN);
-  localparam logic [15:0] SETTLE_RAISED = SETTLE_MIN > 512 ? 16'(SETTLE_MIN) : 16'd512;
   localparam logic [15:0] SETTLE_RESET = SETTLE_MIN > 64 ? 16'(SETTLE_MIN) : 16'd64;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -103,6 +102,7 @@
   logic [15:0] settle_q;
   logic [15:0] cfg_settle_q;
   logic        floor_raised_q;
+  logic [2:0]  floor_step_q;
   logic [15:0] floor_in_use;
   logic [6:0]  threshold_q;
   logic [3:0]  round_limit_q;
@@ -131,6 +131,9 @@
   // decode
   logic [31:0] strobe_mask;
   logic [31:0] write_bits;
+  logic [8:0]  write_rounded;
+  logic [2:0]  step_written;
+  logic        write_floor;
   logic [31:0] read_data;
   logic        mapped;
   logic        select_ctrl;
@@ -152,8 +155,8 @@
   logic        unused_byte_offset;
 
   // parameter range
-  if (SETTLE_MIN < 8 || SETTLE_MIN > 65535) begin : g_settle_min_range
-    $error("SETTLE_MIN is %0d, outside 8 to 65535", SETTLE_MIN);
+  if (SETTLE_MIN < 8 || SETTLE_MIN > 64) begin : g_settle_min_range
+    $error("SETTLE_MIN is %0d, outside 8 to 64, the first floor step", SETTLE_MIN);
   end
 
   // The lite side changes its flops only at lite edges, which are every second
@@ -352,17 +355,31 @@
       if (select_irq_enable) begin
         irq_enable_q <= (irq_enable_q & ~strobe_mask[1:0]) | write_bits[1:0];
       end
-      // The floor is a 16-bit count, so it takes a write only with both of its bytes.
-      if (select_settle_min && lite_cmd_wstrb[1:0] == 2'b11) begin
+      if (write_floor) begin
         floor_raised_q <= write_bits[15:0] > SETTLE_FLOOR;
       end
     end
   end
 
+  // The floor is a 16-bit count, so it takes a write only with both of its bytes.
+  assign write_floor = execute_write & select_settle_min & (lite_cmd_wstrb[1:0] == 2'b11);
+
+  // Floor steps of 64 cycles: a written count is rounded up to the next step, and step 0 stands for 512,
+  // which every count of 512 and above gets. The step keeps its value through a core reset, which clears
+  // floor_raised_q, and is read only while that flag is set.
+  assign write_rounded = write_bits[8:0] + 9'd63;
+  assign step_written  = write_bits[15:9] == 7'd0 ? write_rounded[8:6] : 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (write_floor) begin
+      floor_step_q <= step_written;
+    end
+  end
+
   // The settle interval never drops below the floor, the fabric's longest commit time of a host write.
   // A shorter one lets a copy read a line before an earlier host write to it has landed. The floor is
-  // SETTLE_MIN, or 512 cycles once software has written a commit time above SETTLE_MIN.
-  assign floor_in_use = floor_raised_q ? SETTLE_RAISED : SETTLE_FLOOR;
+  // SETTLE_MIN, or the step at or above a commit time above SETTLE_MIN that software has written.
+  assign floor_in_use = floor_raised_q ? {6'd0, floor_step_q == 3'd0, floor_step_q, 6'd0} : SETTLE_FLOOR;
 
   always_ff @(posedge clk) begin
     if (rst) begin
