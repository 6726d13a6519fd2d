diff -ruN a/rtl/osuna_pme.sv b/rtl/osuna_pme.sv
--- a/rtl/osuna_pme.sv	2026-12-22 12:19:30.810251201 +0000
+++ b/rtl/osuna_pme.sv	2026-12-22 12:19:30.814062020 +0000
@@ -165,15 +165,16 @@
   logic             read_fill;
   logic             read_load;
   logic [6:0]       read_floor;
+  logic [1:0]       read_target;
   logic             count_valid;
   logic [5:0]       count_slot;
   logic [SLOTS-1:0] count_select;
   logic [6:0]       count_value;
-  logic             next_ready;
-  logic             next_empty;
-  logic             next_many;
+  logic [3:0]       row_ready;
+  logic [3:0]       row_empty;
   logic             row_swap;
   logic             row_keep;
+  logic [1:0]       row_select;
   logic             line_valid;
   logic             line_empty;
   logic             line_last;
@@ -226,6 +227,10 @@
   logic        done_aborted;
   logic [1:0]  done_resp;
   logic [27:0] done_tag;
+  logic [5:0]  done_slot;
+  logic        record_read_valid;
+  logic        record_read_aborted;
+  logic [5:0]  record_read_slot;
 
   // lite command and response
   logic        lite_phase;
@@ -287,15 +292,16 @@
     .read_fill          (read_fill),
     .read_load          (read_load),
     .read_floor         (read_floor),
+    .read_target        (read_target),
     .count_valid        (count_valid),
     .count_slot         (count_slot),
     .count_select       (count_select),
     .count_value        (count_value),
-    .next_ready         (next_ready),
-    .next_empty         (next_empty),
-    .next_many          (next_many),
+    .row_ready          (row_ready),
+    .row_empty          (row_empty),
     .row_swap           (row_swap),
     .row_keep           (row_keep),
+    .row_select         (row_select),
     .line_valid         (line_valid),
     .line_empty         (line_empty),
     .line_last          (line_last),
@@ -338,15 +344,16 @@
     .read_fill          (read_fill),
     .read_load          (read_load),
     .read_floor         (read_floor),
+    .read_target        (read_target),
     .count_valid        (count_valid),
     .count_slot         (count_slot),
     .count_select       (count_select),
     .count_value        (count_value),
-    .next_ready         (next_ready),
-    .next_empty         (next_empty),
-    .next_many          (next_many),
+    .row_ready          (row_ready),
+    .row_empty          (row_empty),
     .row_swap           (row_swap),
     .row_keep           (row_keep),
+    .row_select         (row_select),
     .line_valid         (line_valid),
     .line_empty         (line_empty),
     .line_last          (line_last),
@@ -384,7 +391,11 @@
     .done_ready         (done_ready),
     .done_aborted       (done_aborted),
     .done_resp          (done_resp),
-    .done_tag           (done_tag)
+    .done_tag           (done_tag),
+    .done_slot          (done_slot),
+    .record_read_valid  (record_read_valid),
+    .record_read_aborted(record_read_aborted),
+    .record_read_slot   (record_read_slot)
   );
 
   pme_quiesce #(
@@ -524,6 +535,10 @@
     .done_aborted    (done_aborted),
     .done_resp       (done_resp),
     .done_tag        (done_tag),
+    .done_slot       (done_slot),
+    .record_read_valid   (record_read_valid),
+    .record_read_aborted (record_read_aborted),
+    .record_read_slot    (record_read_slot),
     .irq_pending     (irq_pending)
   );
 
diff -ruN a/rtl/pme_bitmap.sv b/rtl/pme_bitmap.sv
--- a/rtl/pme_bitmap.sv	2026-12-22 12:19:30.808054781 +0000
+++ b/rtl/pme_bitmap.sv	2026-12-22 12:19:30.814126711 +0000
@@ -3,12 +3,14 @@
 // Four macros hold one row per slot for each snoop port and round parity. The first mark of a round
 // to a row is written with a full mask and sets the row's fresh flag, and a row whose flag is clear
 // reads as zero, so rows never need a clear. Row reads OR both ports and either count the dirty
-// lines or prepare the next round's row, which is swapped into a two-stage find-first-set scanner
-// when the current round ends, so that rounds follow each other without a gap. A round taken over by a
-// final copy is swapped back into the prepared row.
+// lines or prepare a round's row in one of four prepared rows, one for each next-round stage. A
+// prepared row is swapped into a two-stage find-first-set scanner when the current round ends, so that
+// rounds follow each other without a gap. A round taken over by a final copy is swapped back into the
+// final copy's prepared row.
 
 module pme_bitmap #(
-  parameter int SLOTS = 64
+  parameter int SLOTS  = 64,
+  parameter int STAGES = 4
 ) (
   input  logic               clk,
   input  logic               rst,
@@ -35,6 +37,7 @@
   input  logic               read_fill,
   input  logic               read_load,
   input  logic [6:0]         read_floor,
+  input  logic [1:0]         read_target,
 
   // dirty count
   output logic               count_valid,
@@ -42,12 +45,12 @@
   output logic [SLOTS-1:0]   count_select,
   output logic [6:0]         count_value,
 
-  // rows of the current and the next round
-  output logic               next_ready,
-  output logic               next_empty,
-  output logic               next_many,
+  // rows of the current round and the prepared rounds
+  output logic [STAGES-1:0]  row_ready,
+  output logic [STAGES-1:0]  row_empty,
   input  logic               row_swap,
   input  logic               row_keep,
+  input  logic [1:0]         row_select,
   output logic               line_valid,
   output logic               line_empty,
   output logic               line_last,
@@ -166,6 +169,7 @@
   logic             read1_valid_q;
   logic             read1_load_q;
   logic             read1_fill_q;
+  logic [1:0]       read1_target_q;
   logic [5:0]       read1_slot_q;
   logic [1:0][1:0]  read1_use_q;
   logic [63:0]      read1_floor_q;
@@ -196,10 +200,11 @@
   end
 
   always_ff @(posedge clk) begin
-    read1_load_q  <= read_load;
-    read1_fill_q  <= read_fill;
-    read1_slot_q  <= read_slot;
-    read1_floor_q <= floor_mask;
+    read1_load_q   <= read_load;
+    read1_fill_q   <= read_fill;
+    read1_target_q <= read_target;
+    read1_slot_q   <= read_slot;
+    read1_floor_q  <= floor_mask;
     for (int p = 0; p < 2; p++) begin
       read1_use_q[p][0] <= read_fresh[p][0] && read_even;
       read1_use_q[p][1] <= read_fresh[p][1] && read_odd;
@@ -209,6 +214,7 @@
   // read stage 2: OR of the rows
   logic        read2_valid_q;
   logic        read2_load_q;
+  logic [1:0]  read2_target_q;
   logic [5:0]  read2_slot_q;
   logic [63:0] read2_row_q;
   logic [63:0] row_merge;
@@ -235,9 +241,10 @@
   end
 
   always_ff @(posedge clk) begin
-    read2_load_q <= read1_load_q;
-    read2_slot_q <= read1_slot_q;
-    read2_row_q  <= row_merge;
+    read2_load_q   <= read1_load_q;
+    read2_target_q <= read1_target_q;
+    read2_slot_q   <= read1_slot_q;
+    read2_row_q    <= row_merge;
   end
 
   // dirty count: bytes, pairs, total
@@ -284,41 +291,37 @@
     count_value <= 7'(count2_pair_q[0]) + 7'(count2_pair_q[1]) + 7'(count2_pair_q[2]) + 7'(count2_pair_q[3]);
   end
 
-  // prepared row of the next round, or the rest of a round taken over by a final copy
-  logic [63:0] next_row_q;
-  logic [63:0] row_q;
-  logic [4:0]  read2_sum;
-
-  always_comb begin
-    read2_sum = '0;
-    for (int b = 0; b < 8; b++) begin
-      read2_sum = read2_sum + 5'(byte_count[b] > 4'd3 ? 4'd3 : byte_count[b]);
-    end
-  end
+  // prepared rows, or the rest of a round taken over by a final copy
+  logic [STAGES-1:0][63:0] next_row_q;
+  logic [63:0]             row_q;
 
   always_ff @(posedge clk) begin
-    if (row_swap && row_keep) begin
-      next_row_q <= row_q;
-    end else if (read2_valid_q && read2_load_q) begin
-      next_row_q <= read2_row_q;
+    for (int i = 0; i < STAGES; i++) begin
+      if (row_swap && row_keep && row_select == 2'(i)) begin
+        next_row_q[i] <= row_q;
+      end else if (read2_valid_q && read2_load_q && read2_target_q == 2'(i)) begin
+        next_row_q[i] <= read2_row_q;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || (row_swap && row_keep)) begin
-      next_empty <= 1'b0;
-      next_many  <= 1'b0;
-    end else if (read2_valid_q && read2_load_q) begin
-      next_empty <= read2_row_q == '0;
-      next_many  <= read2_sum >= 5'd4;
+    for (int i = 0; i < STAGES; i++) begin
+      if (rst || (row_swap && row_keep && row_select == 2'(i))) begin
+        row_empty[i] <= 1'b0;
+      end else if (read2_valid_q && read2_load_q && read2_target_q == 2'(i)) begin
+        row_empty[i] <= read2_row_q == '0;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      next_ready <= 1'b0;
-    end else begin
-      next_ready <= read2_valid_q && read2_load_q;
+    for (int i = 0; i < STAGES; i++) begin
+      if (rst) begin
+        row_ready[i] <= 1'b0;
+      end else begin
+        row_ready[i] <= read2_valid_q && read2_load_q && read2_target_q == 2'(i);
+      end
     end
   end
 
@@ -329,7 +332,7 @@
     if (rst) begin
       row_q <= '0;
     end else if (row_swap) begin
-      row_q <= next_row_q;
+      row_q <= next_row_q[row_select];
     end else if (line_take) begin
       row_q[line_index] <= 1'b0;
     end
diff -ruN a/rtl/pme_regs.sv b/rtl/pme_regs.sv
--- a/rtl/pme_regs.sv	2026-12-22 12:19:30.810103725 +0000
+++ b/rtl/pme_regs.sv	2026-12-22 12:19:30.814020182 +0000
@@ -48,6 +48,10 @@
   input  logic        done_aborted,
   input  logic [1:0]  done_resp,
   input  logic [27:0] done_tag,
+  input  logic [5:0]  done_slot,
+  output logic        record_read_valid,
+  output logic        record_read_aborted,
+  output logic [5:0]  record_read_slot,
 
   // interrupt causes, sampled by a lite_clk flop
   output logic [1:0]  irq_pending
@@ -118,6 +122,7 @@
 
   // completion FIFO
   logic [30:0] fifo_q [FIFO_DEPTH];
+  logic [5:0]  fifo_slot_q [FIFO_DEPTH];
   logic [2:0]  fifo_head_q;
   logic [2:0]  fifo_tail_q;
   logic [3:0]  fifo_count_q;
@@ -430,10 +435,26 @@
 
   always_ff @(posedge clk) begin
     if (fifo_push) begin
-      fifo_q[fifo_tail_q] <= {done_aborted, done_resp, done_tag};
+      fifo_q[fifo_tail_q]      <= {done_aborted, done_resp, done_tag};
+      fifo_slot_q[fifo_tail_q] <= done_slot;
     end
   end
 
+  // The slot table keeps an aborted page's slot until its record has been read, so each read names the
+  // record's slot.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      record_read_valid <= 1'b0;
+    end else begin
+      record_read_valid <= fifo_pop;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    record_read_aborted <= fifo_q[fifo_head_q][30];
+    record_read_slot    <= fifo_slot_q[fifo_head_q];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fifo_head_q  <= '0;
diff -ruN a/rtl/pme_slots.sv b/rtl/pme_slots.sv
--- a/rtl/pme_slots.sv	2026-12-22 12:19:30.809215869 +0000
+++ b/rtl/pme_slots.sv	2026-12-22 12:19:30.814179931 +0000
@@ -3,12 +3,13 @@
 // The queue head takes the lowest free slot after a walk over the slots, one a cycle, finds none in use
 // with its tag or frames, and it is skipped with an abort record of its own where it overlaps a slot kept
 // after an abort. A scan of eight slots a cycle checks settle deadlines and finds the slots due for a
-// count, a record or a hold. Rounds issue one at a time in barrier order while the next is prepared, and
-// a final copy takes over a round only where this costs no issue cycle, the round going back to the
-// next-round stage until the final copy ends.
+// count, a record or a hold. Rounds issue one at a time while four stages prepare the next ones, and a
+// final copy takes over a round only where this costs no issue cycle, the round going back to the final
+// copy's stage until the final copy ends.
 
 module pme_slots #(
-  parameter int SLOTS = 64
+  parameter int SLOTS  = 64,
+  parameter int STAGES = 4
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -49,15 +50,16 @@
   output logic                   read_fill,
   output logic                   read_load,
   output logic [6:0]             read_floor,
+  output logic [1:0]             read_target,
   input  logic                   count_valid,
   input  logic [5:0]             count_slot,
   input  logic [SLOTS-1:0]       count_select,
   input  logic [6:0]             count_value,
-  input  logic                   next_ready,
-  input  logic                   next_empty,
-  input  logic                   next_many,
+  input  logic [STAGES-1:0]      row_ready,
+  input  logic [STAGES-1:0]      row_empty,
   output logic                   row_swap,
   output logic                   row_keep,
+  output logic [1:0]             row_select,
   input  logic                   line_valid,
   input  logic                   line_empty,
   input  logic                   line_last,
@@ -101,13 +103,18 @@
   input  logic                   done_ready,
   output logic                   done_aborted,
   output logic [1:0]             done_resp,
-  output logic [27:0]            done_tag
+  output logic [27:0]            done_tag,
+  output logic [5:0]             done_slot,
+  input  logic                   record_read_valid,
+  input  logic                   record_read_aborted,
+  input  logic [5:0]             record_read_slot
 );
 
   // Slot states. Bit 3 is set exactly in the states where the page is live.
   localparam logic [3:0] S_FREE      = 4'b0000;
   localparam logic [3:0] S_FINISHED  = 4'b0001;
   localparam logic [3:0] S_KEPT      = 4'b0010;
+  localparam logic [3:0] S_UNREAD    = 4'b0011;
   localparam logic [3:0] S_SETTLING  = 4'b1000;
   localparam logic [3:0] S_READY     = 4'b1001;
   localparam logic [3:0] S_ISSUING   = 4'b1010;
@@ -322,9 +329,9 @@
     end
   end
 
-  // Every slot kept and none free: no slot can free before the head leaves, so the kept slots free, and every
-  // descriptor queued at that moment is skipped, which covers what they were kept for. The condition must
-  // hold for three cycles, since the free-slot pick trails the table by two.
+  // Every slot kept and none free: no slot can free before the head leaves, so the kept slots whose records
+  // have been read free, and every descriptor queued at that moment is skipped, which covers what they were
+  // kept for. The condition must hold for three cycles, since the free-slot pick trails the table by two.
   logic [1:0] stuck_q;
   logic       flush;
 
@@ -564,23 +571,58 @@
   assign resume_free      = !(&resume_valid_q);
   assign resume_pop_index = resume_valid_q[1];
 
-  // next-round stage
-  logic [2:0] next_state_q;
-  logic [5:0] next_slot_q;
-  logic       next_final_q;
-  logic [6:0] next_floor_q;
-  logic [3:0] next_expect_q;
-  logic       next_round0_q;
-  logic       next_parity_q;
-  logic       next_abort_q;
-  logic [3:0] next_slot_state;
-  logic [3:0] next_slot_round;
-  logic       next_slot_parity;
+  // next-round stages
+  // Each stage picks a round, checks its slot, reads its row and then holds it. Up to four rounds are
+  // prepared at once, because a stage holds its row seven cycles after its pick and a round of one line
+  // lasts four, and a stage whose row is empty must have time to pick again.
+  logic [STAGES-1:0][2:0]        stage_state_q;
+  logic [STAGES-1:0][5:0]        stage_slot_q;
+  logic [STAGES-1:0]             stage_final_q;
+  logic [STAGES-1:0][6:0]        stage_floor_q;
+  logic [STAGES-1:0]             stage_round0_q;
+  logic [STAGES-1:0]             stage_parity_q;
+  logic [STAGES-1:0]             stage_abort_q;
+  logic [STAGES-1:0][STAGES-1:0] stage_older_q;
+  logic [STAGES-1:0]             stage_leave;
+
+  // pick
+  logic       pick_free;
+  logic [1:0] pick_stage;
+  logic       pick;
+  logic [5:0] pick_slot;
+  logic [3:0] pick_expect;
+
+  // check and load
+  logic       check_q;
+  logic [1:0] check_stage_q;
+  logic [5:0] check_slot_q;
+  logic [3:0] check_expect_q;
+  logic [3:0] check_slot_state;
+  logic [3:0] check_slot_round;
+  logic       check_slot_parity;
+  logic       check_pass;
+  logic       load_q;
+  logic [1:0] load_stage_q;
   logic       next_take;
-  logic       next_cancel;
-  logic       final_none;
-  logic       final_ok;
-  logic       final_wait_q;
+
+  // the stage whose round goes next, and an empty final copy or round to drop
+  logic [STAGES-1:0] candidate;
+  logic [STAGES-1:0] preferred;
+  logic [STAGES-1:0] empty_final;
+  logic [STAGES-1:0] empty_round;
+  logic              next_valid;
+  logic [1:0]        next_stage;
+  logic [5:0]        next_slot;
+  logic              next_final;
+  logic [6:0]        next_floor;
+  logic              next_parity;
+  logic              none_valid;
+  logic [1:0]        none_stage;
+  logic              round_valid;
+  logic [1:0]        round_stage;
+  logic              round_none;
+  logic              next_cancel;
+  logic              final_none;
 
   // current round
   logic       cur_active_q;
@@ -589,39 +631,128 @@
   logic       cur_parity_q;
   logic [6:0] cur_floor_q;
   logic       cur_abort_q;
-  logic       cur_many_q;
   logic       cmd_fire;
   logic       cur_complete;
   logic       cur_end;
   logic       cur_preempt;
   logic       flip;
+  logic       flip_fire;
+  logic [5:0] flip_slot;
+  logic       flip_parity;
   logic [1:0] quiet_q;
   logic       switch_ok;
 
+  // The lowest idle stage picks, final copies first, then rounds set aside, then the ready FIFO.
+  always_comb begin
+    pick_free  = 1'b0;
+    pick_stage = '0;
+    for (int i = STAGES - 1; i >= 0; i--) begin
+      if (stage_state_q[i] == N_IDLE) begin
+        pick_free  = 1'b1;
+        pick_stage = 2'(i);
+      end
+    end
+  end
+
+  assign final_start = pick_free && final_request;
+  assign resume_pop  = pick_free && !final_request && resume_valid_q != '0;
+  assign fifo_pop    = pick_free && !final_request && resume_valid_q == '0 && fifo_count_q != 0;
+  assign pick        = final_start || resume_pop || fifo_pop;
+
+  always_comb begin
+    if (final_start) begin
+      pick_slot   = final_slot;
+      pick_expect = S_HELD;
+    end else if (resume_pop) begin
+      pick_slot   = resume_slot_q[resume_pop_index];
+      pick_expect = S_ISSUING;
+    end else begin
+      pick_slot   = fifo_head;
+      pick_expect = S_READY;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      check_q <= 1'b0;
+      load_q  <= 1'b0;
+    end else begin
+      check_q <= pick;
+      load_q  <= check_pass;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pick) begin
+      check_stage_q  <= pick_stage;
+      check_slot_q   <= pick_slot;
+      check_expect_q <= pick_expect;
+    end
+    load_stage_q <= check_stage_q;
+  end
+
   always_comb begin
-    next_slot_state  = '0;
-    next_slot_round  = '0;
-    next_slot_parity = 1'b0;
+    check_slot_state  = '0;
+    check_slot_round  = '0;
+    check_slot_parity = 1'b0;
     for (int s = 0; s < SLOTS; s++) begin
-      if (next_slot_q == 6'(s)) begin
-        next_slot_state  = state_q[s];
-        next_slot_round  = round_q[s];
-        next_slot_parity = parity_q[s];
+      if (check_slot_q == 6'(s)) begin
+        check_slot_state  = state_q[s];
+        check_slot_round  = round_q[s];
+        check_slot_parity = parity_q[s];
+      end
+    end
+  end
+
+  assign check_pass  = check_q && check_slot_state == check_expect_q && !stage_abort_q[check_stage_q];
+  assign next_take   = check_pass && check_expect_q == S_READY;
+  assign engine_read = load_q;
+
+  // Rounds go in the order in which their stages picked them, but a held row never waits for an older
+  // stage that is still reading, and a final copy goes ahead of every round. An empty row never takes the
+  // engine: its stage reports the final copy done, or flips the round's parity, and picks again.
+  always_comb begin
+    for (int i = 0; i < STAGES; i++) begin
+      empty_final[i] = stage_state_q[i] == N_FULL && !stage_abort_q[i] && stage_final_q[i] && row_empty[i];
+      empty_round[i] = stage_state_q[i] == N_FULL && !stage_abort_q[i] && !stage_final_q[i] && row_empty[i];
+      candidate[i]   = stage_state_q[i] == N_FULL && !stage_abort_q[i] && !row_empty[i];
+    end
+    preferred = candidate;
+    if ((candidate & stage_final_q) != '0) begin
+      preferred = candidate & stage_final_q;
+    end
+    next_valid = candidate != '0;
+    next_stage = '0;
+    for (int i = STAGES - 1; i >= 0; i--) begin
+      logic oldest;
+      oldest = preferred[i];
+      for (int j = 0; j < STAGES; j++) begin
+        if (j != i && preferred[j] && stage_older_q[j][i]) begin
+          oldest = 1'b0;
+        end
+      end
+      if (oldest) begin
+        next_stage = 2'(i);
+      end
+    end
+    none_valid  = empty_final != '0;
+    none_stage  = '0;
+    round_valid = empty_round != '0;
+    round_stage = '0;
+    for (int i = STAGES - 1; i >= 0; i--) begin
+      if (empty_final[i]) begin
+        none_stage = 2'(i);
+      end
+      if (empty_round[i]) begin
+        round_stage = 2'(i);
       end
     end
   end
 
-  assign engine_read = next_state_q == N_LOAD;
-  assign next_take   = next_state_q == N_CHECK && next_slot_state == next_expect_q && next_expect_q == S_READY
-                       && !next_abort_q;
-  // A final copy is prepared only while the round issuing can still be taken over once the copy is
-  // ready, which needs four lines from the round's row swap, so that a short final copy never ends with
-  // nothing prepared behind it. Otherwise the next round is prepared first, and the final copy then
-  // takes that one over.
-  assign final_ok    = !cur_active_q || cur_many_q || final_wait_q || (fifo_count_q == 0 && resume_valid_q == '0);
-  assign final_start = next_state_q == N_IDLE && final_request && final_ok;
-  assign fifo_pop    = next_state_q == N_IDLE && !final_start && resume_valid_q == '0 && fifo_count_q != 0;
-  assign resume_pop  = next_state_q == N_IDLE && !final_start && resume_valid_q != '0;
+  assign next_slot   = stage_slot_q[next_stage];
+  assign next_final  = stage_final_q[next_stage];
+  assign next_floor  = stage_floor_q[next_stage];
+  assign next_parity = stage_parity_q[next_stage];
 
   assign cmd_valid    = cur_active_q && line_valid && !cur_abort_q && !(error_valid && error_slot == cur_slot_q);
   assign cmd_fire     = cmd_valid && cmd_ready;
@@ -629,25 +760,27 @@
   assign cur_complete = cur_active_q && !cur_abort_q && ((cmd_fire && line_last) || line_empty);
   assign cur_end      = cur_complete || (cur_active_q && cur_abort_q);
   assign flip         = cur_complete && !cur_final_q;
-  assign final_none   = next_state_q == N_FULL && next_final_q && next_empty && !next_abort_q
-                        && !(cur_active_q && cur_final_q);
+  assign round_none   = round_valid && !flip;
+  assign flip_fire    = flip || round_none;
+  assign flip_slot    = flip ? cur_slot_q : stage_slot_q[round_stage];
+  assign flip_parity  = flip ? cur_parity_q : stage_parity_q[round_stage];
+  assign final_none   = none_valid && !(cur_active_q && cur_final_q);
   assign final_done   = (cur_complete && cur_final_q) || final_none;
   assign cur_preempt  = cur_active_q && !cur_abort_q && !cur_final_q && !cur_complete && !cmd_fire
-                        && next_state_q == N_FULL && next_final_q && !next_empty && !next_abort_q
-                        && switch_ok && line_count >= 3'd3;
-  assign row_swap     = next_state_q == N_FULL && !next_abort_q && !(next_final_q && next_empty)
-                        && (!cur_active_q || cur_end || cur_preempt);
+                        && next_valid && next_final && switch_ok && line_count >= 3'd3;
+  assign row_swap     = next_valid && (!cur_active_q || cur_end || cur_preempt);
   assign row_keep     = cur_preempt;
-  assign next_cancel  = next_state_q == N_FULL && !next_abort_q && !row_swap && !next_final_q && final_request
-                        && !cur_final_q && resume_free && switch_ok && line_count == 3'd5;
+  assign row_select   = next_stage;
+  assign next_cancel  = next_valid && !next_final && !row_swap && final_request && !pick_free && !cur_final_q
+                        && resume_free && switch_ok && line_count == 3'd5;
 
   // A final copy takes over a round, or a prepared round is set aside for one, only where this costs no
   // issue cycle: in the cycle after a command, whose new row reaches the scanner in time for the next
   // command, or once the engine has stalled. The line count then still holds the line just taken, or in
-  // a stall the line about to be taken. The round taken over goes back into the next-round stage with
-  // the rest of its row, and must have two lines to go, since the round after it is prepared while it
-  // resumes. The round issuing must have four to go when a prepared one is set aside, so that the final
-  // copy can still take it over once prepared. A final copy with no line to copy never takes the engine.
+  // a stall the line about to be taken. The round taken over goes back into the final copy's stage with
+  // the rest of its row and goes next, and must have two lines to go. A prepared round is set aside only
+  // where no stage is free for the final copy and the round issuing has four lines to go, so that the final
+  // copy can still take it over once prepared.
   assign switch_ok = quiet_q == 2'd0 || (quiet_q == 2'd3 && line_valid);
 
   always_ff @(posedge clk) begin
@@ -664,87 +797,103 @@
 
   assign resume_push = next_cancel;
 
+  always_comb begin
+    for (int i = 0; i < STAGES; i++) begin
+      stage_leave[i] = ((row_swap && !row_keep) || next_cancel) && next_stage == 2'(i)
+                       || stage_abort_q[i] || (final_none && none_stage == 2'(i))
+                       || (round_none && round_stage == 2'(i));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
-      next_state_q <= N_IDLE;
+      stage_state_q <= '0;
     end else begin
-      case (next_state_q)
-        N_IDLE: begin
-          if (final_start || resume_pop || fifo_pop) begin
-            next_state_q <= N_CHECK;
+      for (int i = 0; i < STAGES; i++) begin
+        case (stage_state_q[i])
+          N_IDLE: begin
+            if (pick && pick_stage == 2'(i)) begin
+              stage_state_q[i] <= N_CHECK;
+            end
           end
-        end
-        N_CHECK: begin
-          if (next_slot_state == next_expect_q && !next_abort_q) begin
-            next_state_q <= N_LOAD;
-          end else begin
-            next_state_q <= N_IDLE;
+          N_CHECK: begin
+            if (check_pass) begin
+              stage_state_q[i] <= N_LOAD;
+            end else begin
+              stage_state_q[i] <= N_IDLE;
+            end
           end
-        end
-        N_LOAD: begin
-          next_state_q <= N_WAIT;
-        end
-        N_WAIT: begin
-          if (next_ready) begin
-            next_state_q <= N_FULL;
+          N_LOAD: begin
+            stage_state_q[i] <= N_WAIT;
           end
-        end
-        default: begin
-          if ((row_swap && !row_keep) || next_cancel || next_abort_q || final_none) begin
-            next_state_q <= N_IDLE;
+          N_WAIT: begin
+            if (row_ready[i]) begin
+              stage_state_q[i] <= N_FULL;
+            end
           end
-        end
-      endcase
+          default: begin
+            if (stage_leave[i]) begin
+              stage_state_q[i] <= N_IDLE;
+            end
+          end
+        endcase
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (next_state_q == N_IDLE) begin
-      if (final_start) begin
-        next_slot_q   <= final_slot;
-        next_final_q  <= 1'b1;
-        next_floor_q  <= '0;
-        next_expect_q <= S_HELD;
-      end else if (resume_pop) begin
-        next_slot_q   <= resume_slot_q[resume_pop_index];
-        next_final_q  <= 1'b0;
-        next_floor_q  <= resume_floor_q[resume_pop_index];
-        next_expect_q <= S_ISSUING;
-      end else begin
-        next_slot_q   <= fifo_head;
-        next_final_q  <= 1'b0;
-        next_floor_q  <= '0;
-        next_expect_q <= S_READY;
-      end
-    end
-    if (next_state_q == N_CHECK) begin
-      next_round0_q <= next_slot_round == 0;
-      next_parity_q <= next_slot_parity;
-    end
-    if (row_keep) begin
-      next_slot_q   <= cur_slot_q;
-      next_final_q  <= 1'b0;
-      next_floor_q  <= cur_floor_q;
-      next_parity_q <= cur_parity_q;
+    for (int i = 0; i < STAGES; i++) begin
+      if (pick && pick_stage == 2'(i)) begin
+        stage_slot_q[i]  <= pick_slot;
+        stage_final_q[i] <= final_start;
+        stage_floor_q[i] <= resume_pop ? resume_floor_q[resume_pop_index] : '0;
+      end
+      if (check_q && check_stage_q == 2'(i)) begin
+        stage_round0_q[i] <= check_slot_round == 0;
+        stage_parity_q[i] <= check_slot_parity;
+      end
+      if (row_keep && next_stage == 2'(i)) begin
+        stage_slot_q[i]   <= cur_slot_q;
+        stage_final_q[i]  <= 1'b0;
+        stage_floor_q[i]  <= cur_floor_q;
+        stage_parity_q[i] <= cur_parity_q;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (rst || next_state_q == N_IDLE) begin
-      next_abort_q <= 1'b0;
-    end else if (row_keep) begin
-      next_abort_q <= error_valid && error_slot == cur_slot_q;
-    end else if (error_valid && error_slot == next_slot_q) begin
-      next_abort_q <= 1'b1;
+    if (rst) begin
+      stage_abort_q <= '0;
+    end else begin
+      for (int i = 0; i < STAGES; i++) begin
+        if (stage_state_q[i] == N_IDLE) begin
+          stage_abort_q[i] <= 1'b0;
+        end else if (row_keep && next_stage == 2'(i)) begin
+          stage_abort_q[i] <= error_valid && error_slot == cur_slot_q;
+        end else if (error_valid && error_slot == stage_slot_q[i]) begin
+          stage_abort_q[i] <= 1'b1;
+        end
+      end
     end
   end
 
-  // A final copy passed over once, or one for which a prepared round was set aside, goes next.
-  always_ff @(posedge clk) begin
-    if (rst || final_start) begin
-      final_wait_q <= 1'b0;
-    end else if (next_cancel || (next_state_q == N_IDLE && final_request)) begin
-      final_wait_q <= 1'b1;
+  // stage age: a pick is the youngest, a round taken over the oldest
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage_older_q <= '0;
+    end else begin
+      for (int i = 0; i < STAGES; i++) begin
+        for (int j = 0; j < STAGES; j++) begin
+          if (i != j && pick && pick_stage == 2'(j)) begin
+            stage_older_q[i][j] <= 1'b1;
+            stage_older_q[j][i] <= 1'b0;
+          end
+          if (i != j && row_keep && next_stage == 2'(i)) begin
+            stage_older_q[i][j] <= 1'b1;
+            stage_older_q[j][i] <= 1'b0;
+          end
+        end
+      end
     end
   end
 
@@ -767,8 +916,8 @@
 
   always_ff @(posedge clk) begin
     if (resume_push) begin
-      resume_slot_q[resume_valid_q[0]]  <= next_slot_q;
-      resume_floor_q[resume_valid_q[0]] <= next_floor_q;
+      resume_slot_q[resume_valid_q[0]]  <= next_slot;
+      resume_floor_q[resume_valid_q[0]] <= next_floor;
     end
   end
 
@@ -785,34 +934,24 @@
 
   always_ff @(posedge clk) begin
     if (row_swap) begin
-      cur_slot_q   <= next_slot_q;
-      cur_final_q  <= next_final_q;
-      cur_parity_q <= next_parity_q;
-      cur_floor_q  <= next_floor_q;
+      cur_slot_q   <= next_slot;
+      cur_final_q  <= next_final;
+      cur_parity_q <= next_parity;
+      cur_floor_q  <= next_floor;
     end else if (cmd_fire) begin
       cur_floor_q  <= 7'(line_index) + 7'd1;
     end
   end
 
-  // four lines or more to go, known only until the first command
-  always_ff @(posedge clk) begin
-    if (rst || cmd_fire) begin
-      cur_many_q <= 1'b0;
-    end else if (row_swap) begin
-      cur_many_q <= next_many && !next_final_q;
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (rst) begin
       cur_abort_q <= 1'b0;
     end else if (row_swap) begin
-      cur_abort_q <= error_valid && error_slot == next_slot_q;
+      cur_abort_q <= error_valid && error_slot == next_slot;
     end else if (error_valid && error_slot == cur_slot_q) begin
       cur_abort_q <= 1'b1;
     end
   end
-
   // frame port
   // The frames of a round are read once, in the cycle after its row swap, and held for the copy
   // engine, which takes them with each line command. A remap's destination frame is read on request
@@ -842,7 +981,7 @@
 
   always_ff @(posedge clk) begin
     if (row_swap) begin
-      frame_read_slot <= next_slot_q;
+      frame_read_slot <= next_slot;
     end else if (remap_serve) begin
       frame_read_slot <= remap_read_slot;
     end else begin
@@ -861,8 +1000,8 @@
   end
 
   always_ff @(posedge clk) begin
-    walk_busy_q <= state_q[frame_read_slot] != S_FREE && state_q[frame_read_slot] != S_KEPT;
-    walk_kept_q <= state_q[frame_read_slot] == S_KEPT;
+    walk_busy_q <= state_q[frame_read_slot][3] || state_q[frame_read_slot] == S_FINISHED;
+    walk_kept_q <= state_q[frame_read_slot] == S_KEPT || state_q[frame_read_slot] == S_UNREAD;
     walk_src_q  <= frame_src;
     walk_dst_q  <= frame_dst;
   end
@@ -872,7 +1011,7 @@
 
   assign cmd_slot        = cur_slot_q;
   assign cmd_line        = line_index;
-  assign final_done_slot = cur_active_q && cur_final_q ? cur_slot_q : next_slot_q;
+  assign final_done_slot = cur_active_q && cur_final_q ? cur_slot_q : stage_slot_q[none_stage];
 
   // bitmap row reads: the next round's rows first, then counts
   always_ff @(posedge clk) begin
@@ -884,13 +1023,14 @@
   end
 
   always_ff @(posedge clk) begin
+    read_target <= load_stage_q;
     if (engine_read) begin
-      read_slot  <= next_slot_q;
-      read_even  <= next_final_q || next_parity_q;
-      read_odd   <= next_final_q || !next_parity_q;
-      read_fill  <= !next_final_q && next_round0_q;
+      read_slot  <= stage_slot_q[load_stage_q];
+      read_even  <= stage_final_q[load_stage_q] || stage_parity_q[load_stage_q];
+      read_odd   <= stage_final_q[load_stage_q] || !stage_parity_q[load_stage_q];
+      read_fill  <= !stage_final_q[load_stage_q] && stage_round0_q[load_stage_q];
       read_load  <= 1'b1;
-      read_floor <= next_floor_q;
+      read_floor <= stage_floor_q[load_stage_q];
     end else begin
       read_slot  <= act_slot;
       read_even  <= cand_parity_q[act_index];
@@ -908,34 +1048,38 @@
       clear_flip_valid   <= 1'b0;
     end else begin
       clear_assign_valid <= assign_fire;
-      clear_flip_valid   <= flip;
+      clear_flip_valid   <= flip_fire;
     end
   end
 
   always_ff @(posedge clk) begin
     clear_assign_slot <= free_slot_q;
-    clear_flip_slot   <= cur_slot_q;
-    clear_flip_parity <= !cur_parity_q;
+    clear_flip_slot   <= flip_slot;
+    clear_flip_parity <= !flip_parity;
   end
 
   // hold start and completion records
-  // An aborted or skipped page keeps its slot after its record while descriptors pushed before the
-  // record are still queued. The slot stores the queue position of the last of them in its deadline
-  // field, and the scan flags it once that descriptor is the head, so that it frees when the head leaves.
+  // An aborted or skipped page keeps its slot after its record, until software has read the record and
+  // then while descriptors pushed before that read are still queued. At the read the slot stores the queue
+  // position of the last of them in its deadline field, and the scan flags it once that descriptor is the
+  // head, so that it frees when the head leaves.
   logic       record_fire;
   logic [1:0] record_stage_q;
   logic [5:0] record_slot_q;
-  logic [7:0] record_queued;
-  logic       record_keep;
-  logic       record_next;
-  logic [6:0] record_last;
+  logic       read_fire;
+  logic [7:0] read_queued;
+  logic       read_keep;
+  logic       read_next;
+  logic [6:0] read_last;
 
   assign record_fire    = done_valid && done_ready;
-  assign record_queued  = queue_count - 8'(assign_fire);
-  assign record_keep    = done_aborted && record_queued != 0;
-  assign record_next    = record_queued == 8'd1;
-  assign record_last    = popped_q + queue_count[6:0] - 7'd1;
+  assign read_fire      = record_read_valid && record_read_aborted;
+  assign read_queued    = queue_count - 8'(assign_fire);
+  assign read_keep      = read_queued != 0;
+  assign read_next      = read_queued == 8'd1;
+  assign read_last      = popped_q + queue_count[6:0] - 7'd1;
   assign tag_port_taken = act_valid && (act_action == A_RECORD || act_action == A_HOLD);
+  assign done_slot      = record_slot_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -1033,10 +1177,10 @@
               default: ;
             endcase
           end
-          if (next_take && next_slot_q == 6'(s)) begin
+          if (next_take && check_slot_q == 6'(s)) begin
             state_q[s] <= S_ISSUING;
           end
-          if (flip && cur_slot_q == 6'(s)) begin
+          if (flip_fire && flip_slot == 6'(s)) begin
             state_q[s]  <= S_BARRIER;
             parity_q[s] <= !parity_q[s];
           end
@@ -1052,7 +1196,10 @@
             state_q[s] <= S_FINISHED;
           end
           if (record_fire && record_slot_q == 6'(s)) begin
-            state_q[s] <= record_keep ? S_KEPT : S_FREE;
+            state_q[s] <= done_aborted ? S_UNREAD : S_FREE;
+          end
+          if (read_fire && record_read_slot == 6'(s) && state_q[s] == S_UNREAD) begin
+            state_q[s] <= read_keep ? S_KEPT : S_FREE;
           end
         end
       end
@@ -1066,7 +1213,7 @@
 
   always_comb begin
     for (int s = 0; s < SLOTS; s++) begin
-      deadline_start[s] = (assign_fire && free_slot_q == 6'(s)) || (flip && cur_slot_q == 6'(s))
+      deadline_start[s] = (assign_fire && free_slot_q == 6'(s)) || (flip_fire && flip_slot == 6'(s))
                           || (error_valid && error_slot == 6'(s) && state_q[s][3]);
     end
   end
@@ -1075,9 +1222,9 @@
     for (int s = 0; s < SLOTS; s++) begin
       if (deadline_start[s]) begin
         deadline_q[s] <= deadline_base_q;
-      end else if (record_fire && record_slot_q == 6'(s)) begin
+      end else if (read_fire && record_read_slot == 6'(s)) begin
         // The whole field is written, so that it keeps one enable and one clock gate.
-        deadline_q[s] <= 17'(record_last);
+        deadline_q[s] <= 17'(read_last);
       end
     end
   end
@@ -1091,8 +1238,8 @@
           expired_q[s] <= 1'b1;
         end else if (deadline_start[s]) begin
           expired_q[s] <= 1'b0;
-        end else if (record_fire && record_slot_q == 6'(s)) begin
-          expired_q[s] <= record_next;
+        end else if (read_fire && record_read_slot == 6'(s)) begin
+          expired_q[s] <= read_next;
         end else if (scan_group_q == 3'(s / 8) && (scan_expire[s % 8] || scan_release[s % 8])) begin
           expired_q[s] <= 1'b1;
         end
