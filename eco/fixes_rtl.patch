diff -ruN a/rtl/osuna_pme.sv b/rtl/osuna_pme.sv
--- a/rtl/osuna_pme.sv
+++ b/rtl/osuna_pme.sv
@@ -167,9 +167,13 @@
   logic [6:0]       read_floor;
   logic             count_valid;
   logic [5:0]       count_slot;
+  logic [SLOTS-1:0] count_select;
   logic [6:0]       count_value;
   logic             next_ready;
+  logic             next_empty;
+  logic             next_many;
   logic             row_swap;
+  logic             row_keep;
   logic             line_valid;
   logic             line_empty;
   logic             line_last;
@@ -285,9 +289,13 @@
     .read_floor         (read_floor),
     .count_valid        (count_valid),
     .count_slot         (count_slot),
+    .count_select       (count_select),
     .count_value        (count_value),
     .next_ready         (next_ready),
+    .next_empty         (next_empty),
+    .next_many          (next_many),
     .row_swap           (row_swap),
+    .row_keep           (row_keep),
     .line_valid         (line_valid),
     .line_empty         (line_empty),
     .line_last          (line_last),
@@ -306,6 +314,7 @@
     .cfg_settle         (cfg_settle),
     .cfg_threshold      (cfg_threshold),
     .cfg_round_limit    (cfg_round_limit),
+    .queue_count        (queue_count),
     .pop_valid          (pop_valid),
     .pop_ready          (pop_ready),
     .pop_tag            (pop_tag),
@@ -331,9 +340,13 @@
     .read_floor         (read_floor),
     .count_valid        (count_valid),
     .count_slot         (count_slot),
+    .count_select       (count_select),
     .count_value        (count_value),
     .next_ready         (next_ready),
+    .next_empty         (next_empty),
+    .next_many          (next_many),
     .row_swap           (row_swap),
+    .row_keep           (row_keep),
     .line_valid         (line_valid),
     .line_empty         (line_empty),
     .line_last          (line_last),
diff -ruN a/rtl/pme_bitmap.sv b/rtl/pme_bitmap.sv
--- a/rtl/pme_bitmap.sv
+++ b/rtl/pme_bitmap.sv
@@ -4,7 +4,8 @@
 // to a row is written with a full mask and sets the row's fresh flag, and a row whose flag is clear
 // reads as zero, so rows never need a clear. Row reads OR both ports and either count the dirty
 // lines or prepare the next round's row, which is swapped into a two-stage find-first-set scanner
-// when the current round ends, so that rounds follow each other without a gap.
+// when the current round ends, so that rounds follow each other without a gap. A round taken over by a
+// final copy is swapped back into the prepared row.
 
 module pme_bitmap #(
   parameter int SLOTS = 64
@@ -38,11 +39,15 @@
   // dirty count
   output logic               count_valid,
   output logic [5:0]         count_slot,
+  output logic [SLOTS-1:0]   count_select,
   output logic [6:0]         count_value,
 
   // rows of the current and the next round
   output logic               next_ready,
+  output logic               next_empty,
+  output logic               next_many,
   input  logic               row_swap,
+  input  logic               row_keep,
   output logic               line_valid,
   output logic               line_empty,
   output logic               line_last,
@@ -273,19 +278,43 @@
       count2_pair_q[i] <= 5'(count1_byte_q[2 * i]) + 5'(count1_byte_q[2 * i + 1]);
     end
     count_slot  <= count2_slot_q;
+    for (int s = 0; s < SLOTS; s++) begin
+      count_select[s] <= count2_slot_q == 6'(s);
+    end
     count_value <= 7'(count2_pair_q[0]) + 7'(count2_pair_q[1]) + 7'(count2_pair_q[2]) + 7'(count2_pair_q[3]);
   end
 
-  // prepared row of the next round
+  // prepared row of the next round, or the rest of a round taken over by a final copy
   logic [63:0] next_row_q;
+  logic [63:0] row_q;
+  logic [4:0]  read2_sum;
+
+  always_comb begin
+    read2_sum = '0;
+    for (int b = 0; b < 8; b++) begin
+      read2_sum = read2_sum + 5'(byte_count[b] > 4'd3 ? 4'd3 : byte_count[b]);
+    end
+  end
 
   always_ff @(posedge clk) begin
-    if (read2_valid_q && read2_load_q) begin
+    if (row_swap && row_keep) begin
+      next_row_q <= row_q;
+    end else if (read2_valid_q && read2_load_q) begin
       next_row_q <= read2_row_q;
     end
   end
 
   always_ff @(posedge clk) begin
+    if (rst || (row_swap && row_keep)) begin
+      next_empty <= 1'b0;
+      next_many  <= 1'b0;
+    end else if (read2_valid_q && read2_load_q) begin
+      next_empty <= read2_row_q == '0;
+      next_many  <= read2_sum >= 5'd4;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       next_ready <= 1'b0;
     end else begin
@@ -294,7 +323,6 @@
   end
 
   // current row
-  logic [63:0] row_q;
   logic [1:0]  settle_q;
 
   always_ff @(posedge clk) begin
@@ -364,7 +392,7 @@
     end
   end
 
-  // lines left, up to four
+  // lines left, up to five
   always_comb begin
     count_sum = '0;
     for (int g = 0; g < 8; g++) begin
@@ -373,7 +401,7 @@
   end
 
   always_ff @(posedge clk) begin
-    line_count_q <= count_sum > 5'd4 ? 3'd4 : 3'(count_sum);
+    line_count_q <= count_sum > 5'd5 ? 3'd5 : 3'(count_sum);
     line_any_q  <= |group_any_q;
     line_last_q <= (group_any_q & (group_any_q - 8'd1)) == '0 && !first_many;
     line_index  <= '0;
diff -ruN a/rtl/pme_lite_port.sv b/rtl/pme_lite_port.sv
--- a/rtl/pme_lite_port.sv
+++ b/rtl/pme_lite_port.sv
@@ -1,7 +1,9 @@
 // AXI4-Lite slave in the lite_clk domain, one transfer at a time. Ready rises
-// for one cycle after the request is seen, the command goes to the register
-// file by flipping lite_cmd_toggle, and the answer is back when core_rsp_toggle
-// equals it again. Every port is driven and sampled by lite_clk flops.
+// for one cycle after the request is seen, and the transfer is taken only if
+// valid is still high at the edge that ends that cycle. The command goes to the
+// register file by flipping lite_cmd_toggle, and the answer is back when
+// core_rsp_toggle equals it again. Every port is driven and sampled by lite_clk
+// flops.
 
 module pme_lite_port (
   input  logic        lite_clk,
@@ -70,6 +72,7 @@
 
   logic        start_write;
   logic        start_read;
+  logic        handshake;
   logic        response_taken;
   logic        answer_ready;
   logic        respond_now;
@@ -82,6 +85,9 @@
   assign start_write = s_axil_awvalid & s_axil_wvalid & ~core_in_reset;
   assign start_read  = s_axil_arvalid & ~core_in_reset & ~start_write;
 
+  // a write needs both channels, as it was started with both
+  assign handshake = write_q ? s_axil_awvalid & s_axil_wvalid : s_axil_arvalid;
+
   assign response_taken = write_q ? s_axil_bready : s_axil_rready;
   assign answer_ready   = core_in_reset | (core_rsp_toggle == cmd_toggle_q);
 
@@ -110,13 +116,16 @@
           end
         end
 
-        // The handshake happens at this edge, since valid stays up once raised.
+        // A master that resets with its link drops valid without a handshake,
+        // and the slave then goes back to idle with nothing sent to the core.
         // A core in reset gets no command, and the transfer ends in SLVERR.
         ACCEPT: begin
           awready_q <= 1'b0;
           wready_q  <= 1'b0;
           arready_q <= 1'b0;
-          if (core_in_reset) begin
+          if (!handshake) begin
+            state_q <= IDLE;
+          end else if (core_in_reset) begin
             state_q  <= RESPOND;
             bvalid_q <= write_q;
             rvalid_q <= ~write_q;
@@ -154,7 +163,7 @@
 
   // command fields, taken at the handshake
   always_ff @(posedge lite_clk) begin
-    if (state_q == ACCEPT) begin
+    if (state_q == ACCEPT && handshake) begin
       cmd_addr_q  <= write_q ? s_axil_awaddr : s_axil_araddr;
       cmd_wdata_q <= s_axil_wdata;
       cmd_wstrb_q <= s_axil_wstrb;
@@ -166,13 +175,13 @@
   always_ff @(posedge lite_clk) begin
     if (rst | core_in_reset) begin
       cmd_toggle_q <= core_rsp_toggle;
-    end else if (state_q == ACCEPT) begin
+    end else if (state_q == ACCEPT && handshake) begin
       cmd_toggle_q <= ~cmd_toggle_q;
     end
   end
 
   // response, SLVERR and no data while the core is in reset
-  assign respond_now = ((state_q == ACCEPT) & core_in_reset) | ((state_q == WAIT) & answer_ready);
+  assign respond_now = ((state_q == ACCEPT) & handshake & core_in_reset) | ((state_q == WAIT) & answer_ready);
 
   always_ff @(posedge lite_clk) begin
     if (respond_now) begin
diff -ruN a/rtl/pme_slots.sv b/rtl/pme_slots.sv
--- a/rtl/pme_slots.sv
+++ b/rtl/pme_slots.sv
@@ -1,12 +1,11 @@
 // Slot table and scheduler
 //
-// The queue head goes to the lowest free slot once a walk over the slots, one a cycle, has found no
-// slot in use with its tag or either of its frames. Each slot holds one page from assignment to its
-// completion record, with a settle deadline that a scan checks for eight slots a cycle. The same scan
-// finds slots past their round barrier, whose rows are then counted to choose between another round
-// and the final copy, as well as finished slots and slots waiting for a hold. Rounds are issued one
-// at a time from a FIFO of slot numbers in barrier order, the next round being prepared while the
-// current one issues, and a final copy preempts a round, which later resumes from its next line.
+// The queue head takes the lowest free slot after a walk over the slots, one a cycle, finds none in use
+// with its tag or frames, and it is skipped with an abort record of its own where it overlaps a slot kept
+// after an abort. A scan of eight slots a cycle checks settle deadlines and finds the slots due for a
+// count, a record or a hold. Rounds issue one at a time in barrier order while the next is prepared, and
+// a final copy takes over a round only where this costs no issue cycle, the round going back to the
+// next-round stage until the final copy ends.
 
 module pme_slots #(
   parameter int SLOTS = 64
@@ -22,6 +21,7 @@
   input  logic [3:0]             cfg_round_limit,
 
   // descriptor queue
+  input  logic [7:0]             queue_count,
   input  logic                   pop_valid,
   output logic                   pop_ready,
   input  logic [27:0]            pop_tag,
@@ -51,9 +51,13 @@
   output logic [6:0]             read_floor,
   input  logic                   count_valid,
   input  logic [5:0]             count_slot,
+  input  logic [SLOTS-1:0]       count_select,
   input  logic [6:0]             count_value,
   input  logic                   next_ready,
+  input  logic                   next_empty,
+  input  logic                   next_many,
   output logic                   row_swap,
+  output logic                   row_keep,
   input  logic                   line_valid,
   input  logic                   line_empty,
   input  logic                   line_last,
@@ -103,6 +107,7 @@
   // Slot states. Bit 3 is set exactly in the states where the page is live.
   localparam logic [3:0] S_FREE      = 4'b0000;
   localparam logic [3:0] S_FINISHED  = 4'b0001;
+  localparam logic [3:0] S_KEPT      = 4'b0010;
   localparam logic [3:0] S_SETTLING  = 4'b1000;
   localparam logic [3:0] S_READY     = 4'b1001;
   localparam logic [3:0] S_ISSUING   = 4'b1010;
@@ -193,6 +198,10 @@
   logic            free_any_q;
   logic [5:0]      free_slot_q;
   logic            assign_fire;
+  logic            skip_fire;
+  logic            skip_q;
+  logic            skip_now;
+  logic [7:0]      flush_count_q;
 
   always_ff @(posedge clk) begin
     for (int g = 0; g < 8; g++) begin
@@ -230,6 +239,8 @@
 
   assign pop_ready    = cfg_enable && free_any_q && walk_count_q == 7'(SLOTS);
   assign assign_fire  = pop_valid && pop_ready;
+  assign skip_now     = skip_q || flush_count_q != '0;
+  assign skip_fire    = assign_fire && skip_now;
   assign assign_valid = assign_fire;
   assign assign_slot  = free_slot_q;
 
@@ -266,8 +277,10 @@
   logic        walk_read_q;
   logic        walk_step_q;
   logic        walk_busy_q;
+  logic        walk_kept_q;
   logic [35:0] walk_src_q;
   logic [35:0] walk_dst_q;
+  logic        walk_overlap;
   logic        walk_conflict;
 
   always_ff @(posedge clk) begin
@@ -284,10 +297,13 @@
     end
   end
 
-  assign walk_conflict = walk_busy_q && (tag_read_data == pop_tag
-                                         || walk_src_q == pop_src_frame || walk_src_q == pop_dst_frame
-                                         || walk_dst_q == pop_src_frame || walk_dst_q == pop_dst_frame);
+  assign walk_overlap  = tag_read_data == pop_tag
+                         || walk_src_q == pop_src_frame || walk_src_q == pop_dst_frame
+                         || walk_dst_q == pop_src_frame || walk_dst_q == pop_dst_frame;
+  assign walk_conflict = walk_busy_q && walk_overlap;
 
+  // A head that overlaps a kept slot is skipped, once no busy slot overlaps it, so that the records of one
+  // page keep their push order.
   always_ff @(posedge clk) begin
     if (rst || !pop_valid || assign_fire) begin
       walk_count_q <= '0;
@@ -298,6 +314,51 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst || !pop_valid || assign_fire) begin
+      skip_q <= 1'b0;
+    end else if (walk_step_q && walk_kept_q && walk_overlap) begin
+      skip_q <= 1'b1;
+    end
+  end
+
+  // Every slot kept and none free: no slot can free before the head leaves, so the kept slots free, and every
+  // descriptor queued at that moment is skipped, which covers what they were kept for. The condition must
+  // hold for three cycles, since the free-slot pick trails the table by two.
+  logic [1:0] stuck_q;
+  logic       flush;
+
+  assign flush = stuck_q == 2'd3;
+
+  always_ff @(posedge clk) begin
+    if (rst || flush || !(pop_valid && cfg_enable && !free_any_q && slots_in_use == '0)) begin
+      stuck_q <= '0;
+    end else begin
+      stuck_q <= stuck_q + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      flush_count_q <= '0;
+    end else if (flush) begin
+      flush_count_q <= queue_count;
+    end else if (assign_fire && flush_count_q != '0) begin
+      flush_count_q <= flush_count_q - 1'b1;
+    end
+  end
+
+  // descriptors that have left the queue, modulo 128
+  logic [6:0] popped_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      popped_q <= '0;
+    end else if (assign_fire) begin
+      popped_q <= popped_q + 1'b1;
+    end
+  end
+
   // scan stage A: eight slots a cycle, deadline and candidate
   logic [2:0]      scan_group_q;
   logic [2:0]      cand_group_q;
@@ -308,6 +369,7 @@
   logic [7:0][1:0] cand_resp_q;
   logic [7:0]      scan_due;
   logic [7:0]      scan_expire;
+  logic [7:0]      scan_release;
   logic [7:0]      scan_valid;
   logic [7:0][1:0] scan_action;
 
@@ -330,6 +392,7 @@
       scan_due[i]    = expired_pad[s] || age < 17'h1_0000;
       scan_expire[i] = scan_due[i] && (state_pad[s] == S_SETTLING || state_pad[s] == S_BARRIER
                                        || state_pad[s] == S_FINISHED);
+      scan_release[i] = state_pad[s] == S_KEPT && deadline_pad[s][6:0] == popped_q;
       scan_valid[i]  = 1'b0;
       scan_action[i] = A_READY;
       case (state_pad[s])
@@ -475,14 +538,14 @@
   logic       count_apply;
   logic       count_final;
 
+  // The count's slot also comes decoded, one flop a slot, since its state and round reach the round FIFO
+  // across the slot table in the same cycle.
   always_comb begin
     count_state = '0;
     count_round = '0;
     for (int s = 0; s < SLOTS; s++) begin
-      if (count_slot == 6'(s)) begin
-        count_state = state_q[s];
-        count_round = round_q[s];
-      end
+      count_state = count_state | (state_q[s] & {4{count_select[s]}});
+      count_round = count_round | (round_q[s] & {4{count_select[s]}});
     end
     count_apply = count_valid && count_state == S_COUNTING;
     count_final = count_value < cfg_threshold || count_round >= cfg_round_limit;
@@ -495,8 +558,6 @@
   logic [1:0][6:0] resume_floor_q;
   logic            resume_free;
   logic            resume_push;
-  logic [5:0]      resume_push_slot;
-  logic [6:0]      resume_push_floor;
   logic            resume_pop;
   logic            resume_pop_index;
 
@@ -517,6 +578,9 @@
   logic       next_slot_parity;
   logic       next_take;
   logic       next_cancel;
+  logic       final_none;
+  logic       final_ok;
+  logic       final_wait_q;
 
   // current round
   logic       cur_active_q;
@@ -525,6 +589,7 @@
   logic       cur_parity_q;
   logic [6:0] cur_floor_q;
   logic       cur_abort_q;
+  logic       cur_many_q;
   logic       cmd_fire;
   logic       cur_complete;
   logic       cur_end;
@@ -549,9 +614,14 @@
   assign engine_read = next_state_q == N_LOAD;
   assign next_take   = next_state_q == N_CHECK && next_slot_state == next_expect_q && next_expect_q == S_READY
                        && !next_abort_q;
-  assign final_start = next_state_q == N_IDLE && final_request;
-  assign fifo_pop    = next_state_q == N_IDLE && !final_request && resume_valid_q == '0 && fifo_count_q != 0;
-  assign resume_pop  = next_state_q == N_IDLE && !final_request && resume_valid_q != '0;
+  // A final copy is prepared only while the round issuing can still be taken over once the copy is
+  // ready, which needs four lines from the round's row swap, so that a short final copy never ends with
+  // nothing prepared behind it. Otherwise the next round is prepared first, and the final copy then
+  // takes that one over.
+  assign final_ok    = !cur_active_q || cur_many_q || final_wait_q || (fifo_count_q == 0 && resume_valid_q == '0);
+  assign final_start = next_state_q == N_IDLE && final_request && final_ok;
+  assign fifo_pop    = next_state_q == N_IDLE && !final_start && resume_valid_q == '0 && fifo_count_q != 0;
+  assign resume_pop  = next_state_q == N_IDLE && !final_start && resume_valid_q != '0;
 
   assign cmd_valid    = cur_active_q && line_valid && !cur_abort_q && !(error_valid && error_slot == cur_slot_q);
   assign cmd_fire     = cmd_valid && cmd_ready;
@@ -559,20 +629,25 @@
   assign cur_complete = cur_active_q && !cur_abort_q && ((cmd_fire && line_last) || line_empty);
   assign cur_end      = cur_complete || (cur_active_q && cur_abort_q);
   assign flip         = cur_complete && !cur_final_q;
-  assign final_done   = cur_complete && cur_final_q;
+  assign final_none   = next_state_q == N_FULL && next_final_q && next_empty && !next_abort_q
+                        && !(cur_active_q && cur_final_q);
+  assign final_done   = (cur_complete && cur_final_q) || final_none;
   assign cur_preempt  = cur_active_q && !cur_abort_q && !cur_final_q && !cur_complete && !cmd_fire
-                        && next_state_q == N_FULL && next_final_q && !next_abort_q && resume_free
+                        && next_state_q == N_FULL && next_final_q && !next_empty && !next_abort_q
                         && switch_ok && line_count >= 3'd3;
-  assign row_swap     = next_state_q == N_FULL && !next_abort_q && (!cur_active_q || cur_end || cur_preempt);
+  assign row_swap     = next_state_q == N_FULL && !next_abort_q && !(next_final_q && next_empty)
+                        && (!cur_active_q || cur_end || cur_preempt);
+  assign row_keep     = cur_preempt;
   assign next_cancel  = next_state_q == N_FULL && !next_abort_q && !row_swap && !next_final_q && final_request
-                        && resume_free && switch_ok && line_count == 3'd4;
+                        && !cur_final_q && resume_free && switch_ok && line_count == 3'd5;
 
   // A final copy takes over a round, or a prepared round is set aside for one, only where this costs no
   // issue cycle: in the cycle after a command, whose new row reaches the scanner in time for the next
   // command, or once the engine has stalled. The line count then still holds the line just taken, or in
-  // a stall the line about to be taken. The round taken over must have two lines to go, since a resume
-  // of one line ends before the round after it is prepared, and the round issuing must have three to go
-  // when a prepared one is set aside, so that it lasts while the final copy is prepared.
+  // a stall the line about to be taken. The round taken over goes back into the next-round stage with
+  // the rest of its row, and must have two lines to go, since the round after it is prepared while it
+  // resumes. The round issuing must have four to go when a prepared one is set aside, so that the final
+  // copy can still take it over once prepared. A final copy with no line to copy never takes the engine.
   assign switch_ok = quiet_q == 2'd0 || (quiet_q == 2'd3 && line_valid);
 
   always_ff @(posedge clk) begin
@@ -587,9 +662,7 @@
     end
   end
 
-  assign resume_push       = cur_preempt || next_cancel;
-  assign resume_push_slot  = cur_preempt ? cur_slot_q : next_slot_q;
-  assign resume_push_floor = cur_preempt ? cur_floor_q : next_floor_q;
+  assign resume_push = next_cancel;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -617,7 +690,7 @@
           end
         end
         default: begin
-          if (row_swap || next_cancel || next_abort_q) begin
+          if ((row_swap && !row_keep) || next_cancel || next_abort_q || final_none) begin
             next_state_q <= N_IDLE;
           end
         end
@@ -648,16 +721,33 @@
       next_round0_q <= next_slot_round == 0;
       next_parity_q <= next_slot_parity;
     end
+    if (row_keep) begin
+      next_slot_q   <= cur_slot_q;
+      next_final_q  <= 1'b0;
+      next_floor_q  <= cur_floor_q;
+      next_parity_q <= cur_parity_q;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (rst || next_state_q == N_IDLE) begin
       next_abort_q <= 1'b0;
+    end else if (row_keep) begin
+      next_abort_q <= error_valid && error_slot == cur_slot_q;
     end else if (error_valid && error_slot == next_slot_q) begin
       next_abort_q <= 1'b1;
     end
   end
 
+  // A final copy passed over once, or one for which a prepared round was set aside, goes next.
+  always_ff @(posedge clk) begin
+    if (rst || final_start) begin
+      final_wait_q <= 1'b0;
+    end else if (next_cancel || (next_state_q == N_IDLE && final_request)) begin
+      final_wait_q <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       resume_valid_q <= '0;
@@ -677,8 +767,8 @@
 
   always_ff @(posedge clk) begin
     if (resume_push) begin
-      resume_slot_q[resume_valid_q[0]]  <= resume_push_slot;
-      resume_floor_q[resume_valid_q[0]] <= resume_push_floor;
+      resume_slot_q[resume_valid_q[0]]  <= next_slot_q;
+      resume_floor_q[resume_valid_q[0]] <= next_floor_q;
     end
   end
 
@@ -704,6 +794,15 @@
     end
   end
 
+  // four lines or more to go, known only until the first command
+  always_ff @(posedge clk) begin
+    if (rst || cmd_fire) begin
+      cur_many_q <= 1'b0;
+    end else if (row_swap) begin
+      cur_many_q <= next_many && !next_final_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cur_abort_q <= 1'b0;
@@ -762,7 +861,8 @@
   end
 
   always_ff @(posedge clk) begin
-    walk_busy_q <= state_q[frame_read_slot] != S_FREE;
+    walk_busy_q <= state_q[frame_read_slot] != S_FREE && state_q[frame_read_slot] != S_KEPT;
+    walk_kept_q <= state_q[frame_read_slot] == S_KEPT;
     walk_src_q  <= frame_src;
     walk_dst_q  <= frame_dst;
   end
@@ -772,7 +872,7 @@
 
   assign cmd_slot        = cur_slot_q;
   assign cmd_line        = line_index;
-  assign final_done_slot = cur_slot_q;
+  assign final_done_slot = cur_active_q && cur_final_q ? cur_slot_q : next_slot_q;
 
   // bitmap row reads: the next round's rows first, then counts
   always_ff @(posedge clk) begin
@@ -819,11 +919,22 @@
   end
 
   // hold start and completion records
+  // An aborted or skipped page keeps its slot after its record while descriptors pushed before the
+  // record are still queued. The slot stores the queue position of the last of them in its deadline
+  // field, and the scan flags it once that descriptor is the head, so that it frees when the head leaves.
   logic       record_fire;
   logic [1:0] record_stage_q;
   logic [5:0] record_slot_q;
+  logic [7:0] record_queued;
+  logic       record_keep;
+  logic       record_next;
+  logic [6:0] record_last;
 
   assign record_fire    = done_valid && done_ready;
+  assign record_queued  = queue_count - 8'(assign_fire);
+  assign record_keep    = done_aborted && record_queued != 0;
+  assign record_next    = record_queued == 8'd1;
+  assign record_last    = popped_q + queue_count[6:0] - 7'd1;
   assign tag_port_taken = act_valid && (act_action == A_RECORD || act_action == A_HOLD);
 
   always_ff @(posedge clk) begin
@@ -905,12 +1016,15 @@
           resp_q[s]    <= error_resp;
         end else begin
           if (assign_fire && free_slot_q == 6'(s)) begin
-            state_q[s]   <= S_SETTLING;
-            aborted_q[s] <= 1'b0;
+            state_q[s]   <= skip_now ? S_FINISHED : S_SETTLING;
+            aborted_q[s] <= skip_now;
             resp_q[s]    <= '0;
             round_q[s]   <= '0;
             parity_q[s]  <= 1'b0;
           end
+          if (((assign_fire && expired_q[s]) || flush) && state_q[s] == S_KEPT) begin
+            state_q[s] <= S_FREE;
+          end
           if (act_valid && act_slot == 6'(s)) begin
             case (act_action)
               A_READY: state_q[s] <= S_READY;
@@ -926,7 +1040,7 @@
             state_q[s]  <= S_BARRIER;
             parity_q[s] <= !parity_q[s];
           end
-          if (count_apply && count_slot == 6'(s)) begin
+          if (count_apply && count_select[s]) begin
             if (count_final) begin
               state_q[s] <= S_HOLD_WAIT;
             end else begin
@@ -938,7 +1052,7 @@
             state_q[s] <= S_FINISHED;
           end
           if (record_fire && record_slot_q == 6'(s)) begin
-            state_q[s] <= S_FREE;
+            state_q[s] <= record_keep ? S_KEPT : S_FREE;
           end
         end
       end
@@ -961,6 +1075,9 @@
     for (int s = 0; s < SLOTS; s++) begin
       if (deadline_start[s]) begin
         deadline_q[s] <= deadline_base_q;
+      end else if (record_fire && record_slot_q == 6'(s)) begin
+        // The whole field is written, so that it keeps one enable and one clock gate.
+        deadline_q[s] <= 17'(record_last);
       end
     end
   end
@@ -970,9 +1087,13 @@
       expired_q <= '0;
     end else begin
       for (int s = 0; s < SLOTS; s++) begin
-        if (deadline_start[s]) begin
+        if (skip_fire && free_slot_q == 6'(s)) begin
+          expired_q[s] <= 1'b1;
+        end else if (deadline_start[s]) begin
           expired_q[s] <= 1'b0;
-        end else if (scan_group_q == 3'(s / 8) && scan_expire[s % 8]) begin
+        end else if (record_fire && record_slot_q == 6'(s)) begin
+          expired_q[s] <= record_next;
+        end else if (scan_group_q == 3'(s / 8) && (scan_expire[s % 8] || scan_release[s % 8])) begin
           expired_q[s] <= 1'b1;
         end
       end
