--- a/rtl/pme_regs.sv
+++ b/rtl/pme_regs.sv
@@ -58,6 +58,7 @@
   localparam int          FIFO_DEPTH  = 8;
 
   localparam logic [15:0] SETTLE_FLOOR = 16'(SETTLE_MIN);
+  localparam logic [15:0] SETTLE_RAISED = SETTLE_MIN > 512 ? 16'(SETTLE_MIN) : 16'd512;
   localparam logic [15:0] SETTLE_RESET = SETTLE_MIN > 64 ? 16'(SETTLE_MIN) : 16'd64;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -101,6 +102,8 @@
   logic        enable_q;
   logic [15:0] settle_q;
   logic [15:0] cfg_settle_q;
+  logic        floor_raised_q;
+  logic [15:0] floor_in_use;
   logic [6:0]  threshold_q;
   logic [3:0]  round_limit_q;
   logic [27:0] desc_tag_q;
@@ -132,6 +135,7 @@
   logic        mapped;
   logic        select_ctrl;
   logic        select_settle;
+  logic        select_settle_min;
   logic        select_threshold;
   logic        select_round_limit;
   logic        select_desc_tag;
@@ -197,6 +201,7 @@
     read_data          = 32'd0;
     select_ctrl        = 1'b0;
     select_settle      = 1'b0;
+    select_settle_min  = 1'b0;
     select_threshold   = 1'b0;
     select_round_limit = 1'b0;
     select_desc_tag    = 1'b0;
@@ -232,7 +237,8 @@
         read_data          = {28'd0, round_limit_q};
       end
       REG_SETTLE_MIN[11:2]: begin
-        read_data = {16'd0, SETTLE_FLOOR};
+        select_settle_min = 1'b1;
+        read_data         = {16'd0, floor_in_use};
       end
       REG_DESC_TAG[11:2]: begin
         select_desc_tag = 1'b1;
@@ -314,6 +320,7 @@
       desc_src_frame_q <= '0;
       desc_dst_frame_q <= '0;
       irq_enable_q     <= '0;
+      floor_raised_q   <= 1'b0;
     end else if (execute_write) begin
       if (select_ctrl) begin
         enable_q <= (enable_q & ~strobe_mask[0]) | write_bits[0];
@@ -345,16 +352,23 @@
       if (select_irq_enable) begin
         irq_enable_q <= (irq_enable_q & ~strobe_mask[1:0]) | write_bits[1:0];
       end
+      // The floor is a 16-bit count, so it takes a write only with both of its bytes.
+      if (select_settle_min && lite_cmd_wstrb[1:0] == 2'b11) begin
+        floor_raised_q <= write_bits[15:0] > SETTLE_FLOOR;
+      end
     end
   end
 
-  // The settle interval never drops below SETTLE_MIN, the fabric's longest commit time of a host write.
-  // A shorter one lets a copy read a line before an earlier host write to it has landed.
+  // The settle interval never drops below the floor, the fabric's longest commit time of a host write.
+  // A shorter one lets a copy read a line before an earlier host write to it has landed. The floor is
+  // SETTLE_MIN, or 512 cycles once software has written a commit time above SETTLE_MIN.
+  assign floor_in_use = floor_raised_q ? SETTLE_RAISED : SETTLE_FLOOR;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cfg_settle_q <= SETTLE_RESET;
-    end else if (settle_q < SETTLE_FLOOR) begin
-      cfg_settle_q <= SETTLE_FLOOR;
+    end else if (settle_q < floor_in_use) begin
+      cfg_settle_q <= floor_in_use;
     end else begin
       cfg_settle_q <= settle_q;
     end
