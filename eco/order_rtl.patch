diff -ruN a/rtl/pme_slots.sv b/rtl/pme_slots.sv
--- a/rtl/pme_slots.sv	2026-12-23 01:01:34.438002920 +0000
+++ b/rtl/pme_slots.sv	2026-12-23 01:02:00.596763950 +0000
@@ -3,9 +3,9 @@
 // The queue head takes the lowest free slot after a walk over the slots, one a cycle, finds none in use
 // with its tag or frames, and it is skipped with an abort record of its own where it overlaps a slot kept
 // after an abort. A scan of eight slots a cycle checks settle deadlines and finds the slots due for a
-// count, a record or a hold. Rounds issue one at a time while four stages prepare the next ones, and a
-// final copy takes over a round only where this costs no issue cycle, the round going back to the final
-// copy's stage until the final copy ends.
+// count, a record or a hold. Rounds issue one at a time, in barrier order, while four stages prepare the
+// next ones. A final copy takes over a round only where this costs no issue cycle, the round going back to
+// the final copy's stage until the final copy ends, and a round set aside for a final copy keeps its place.
 
 module pme_slots #(
   parameter int SLOTS  = 64,
@@ -559,17 +559,16 @@
     count_push  = count_apply && !count_final;
   end
 
-  // resume entries of rounds set aside for a final copy
+  // resume entries of rounds set aside for a final copy, the last one set aside in entry 0
   logic [1:0]      resume_valid_q;
   logic [1:0][5:0] resume_slot_q;
   logic [1:0][6:0] resume_floor_q;
+  logic [1:0]      resume_kept;
   logic            resume_free;
   logic            resume_push;
   logic            resume_pop;
-  logic            resume_pop_index;
 
-  assign resume_free      = !(&resume_valid_q);
-  assign resume_pop_index = resume_valid_q[1];
+  assign resume_free = !resume_valid_q[1];
 
   // next-round stages
   // Each stage picks a round, checks its slot, reads its row and then holds it. Up to four rounds are
@@ -622,6 +621,8 @@
   logic [1:0]        round_stage;
   logic              round_none;
   logic              next_cancel;
+  logic              cancel_valid;
+  logic [1:0]        cancel_stage;
   logic              final_none;
 
   // current round
@@ -655,8 +656,8 @@
   end
 
   assign final_start = pick_free && final_request;
-  assign resume_pop  = pick_free && !final_request && resume_valid_q != '0;
-  assign fifo_pop    = pick_free && !final_request && resume_valid_q == '0 && fifo_count_q != 0;
+  assign resume_pop  = pick_free && !final_request && resume_valid_q[0];
+  assign fifo_pop    = pick_free && !final_request && !resume_valid_q[0] && fifo_count_q != 0;
   assign pick        = final_start || resume_pop || fifo_pop;
 
   always_comb begin
@@ -664,7 +665,7 @@
       pick_slot   = final_slot;
       pick_expect = S_HELD;
     end else if (resume_pop) begin
-      pick_slot   = resume_slot_q[resume_pop_index];
+      pick_slot   = resume_slot_q[0];
       pick_expect = S_ISSUING;
     end else begin
       pick_slot   = fifo_head;
@@ -708,9 +709,10 @@
   assign next_take   = check_pass && check_expect_q == S_READY;
   assign engine_read = load_q;
 
-  // Rounds go in the order in which their stages picked them, but a held row never waits for an older
-  // stage that is still reading, and a final copy goes ahead of every round. An empty row never takes the
-  // engine: its stage reports the final copy done, or flips the round's parity, and picks again.
+  // Rounds go in the order in which their stages picked them, and a final copy goes ahead of every round
+  // once its row is held. Every read takes the same number of cycles, so rounds are held in that order too.
+  // An empty row never takes the engine: its stage reports the final copy done, or flips the round's
+  // parity, and picks again.
   always_comb begin
     for (int i = 0; i < STAGES; i++) begin
       empty_final[i] = stage_state_q[i] == N_FULL && !stage_abort_q[i] && stage_final_q[i] && row_empty[i];
@@ -735,6 +737,21 @@
         next_stage = 2'(i);
       end
     end
+    cancel_valid = 1'b0;
+    cancel_stage = '0;
+    for (int i = STAGES - 1; i >= 0; i--) begin
+      logic youngest;
+      youngest = stage_state_q[i] != N_IDLE && !stage_final_q[i];
+      for (int j = 0; j < STAGES; j++) begin
+        if (j != i && stage_state_q[j] != N_IDLE && !stage_final_q[j] && stage_older_q[i][j]) begin
+          youngest = 1'b0;
+        end
+      end
+      if (youngest) begin
+        cancel_valid = candidate[i];
+        cancel_stage = 2'(i);
+      end
+    end
     none_valid  = empty_final != '0;
     none_stage  = '0;
     round_valid = empty_round != '0;
@@ -771,7 +788,7 @@
   assign row_swap     = next_valid && (!cur_active_q || cur_end || cur_preempt);
   assign row_keep     = cur_preempt;
   assign row_select   = next_stage;
-  assign next_cancel  = next_valid && !next_final && !row_swap && final_request && !pick_free && !cur_final_q
+  assign next_cancel  = cancel_valid && !next_final && !row_swap && final_request && !pick_free && !cur_final_q
                         && resume_free && switch_ok && line_count == 3'd5;
 
   // A final copy takes over a round, or a prepared round is set aside for one, only where this costs no
@@ -780,7 +797,9 @@
   // a stall the line about to be taken. The round taken over goes back into the final copy's stage with
   // the rest of its row and goes next, and must have two lines to go. A prepared round is set aside only
   // where no stage is free for the final copy and the round issuing has four lines to go, so that the final
-  // copy can still take it over once prepared.
+  // copy can still take it over once prepared. The round set aside is the one that would go last, and only
+  // once its row is held, since a younger stage could otherwise pass it. It is read again before any round
+  // from the ready FIFO, so it keeps its place.
   assign switch_ok = quiet_q == 2'd0 || (quiet_q == 2'd3 && line_valid);
 
   always_ff @(posedge clk) begin
@@ -799,7 +818,7 @@
 
   always_comb begin
     for (int i = 0; i < STAGES; i++) begin
-      stage_leave[i] = ((row_swap && !row_keep) || next_cancel) && next_stage == 2'(i)
+      stage_leave[i] = (row_swap && !row_keep && next_stage == 2'(i)) || (next_cancel && cancel_stage == 2'(i))
                        || stage_abort_q[i] || (final_none && none_stage == 2'(i))
                        || (round_none && round_stage == 2'(i));
     end
@@ -846,7 +865,7 @@
       if (pick && pick_stage == 2'(i)) begin
         stage_slot_q[i]  <= pick_slot;
         stage_final_q[i] <= final_start;
-        stage_floor_q[i] <= resume_pop ? resume_floor_q[resume_pop_index] : '0;
+        stage_floor_q[i] <= resume_pop ? resume_floor_q[0] : '0;
       end
       if (check_q && check_stage_q == 2'(i)) begin
         stage_round0_q[i] <= check_slot_round == 0;
@@ -897,27 +916,35 @@
     end
   end
 
+  // Rounds set aside later were prepared earlier, so entry 0 goes first. An entry whose slot reports an error
+  // is dropped and the other one moves up.
+  always_comb begin
+    for (int i = 0; i < 2; i++) begin
+      resume_kept[i] = resume_valid_q[i] && !(error_valid && error_slot == resume_slot_q[i]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       resume_valid_q <= '0;
+    end else if (resume_push) begin
+      resume_valid_q <= {resume_kept[0], 1'b1};
+    end else if (resume_pop || !resume_kept[0]) begin
+      resume_valid_q <= {1'b0, resume_kept[1]};
     end else begin
-      for (int i = 0; i < 2; i++) begin
-        if (resume_pop && resume_pop_index == i[0]) begin
-          resume_valid_q[i] <= 1'b0;
-        end else if (resume_valid_q[i] && error_valid && error_slot == resume_slot_q[i]) begin
-          resume_valid_q[i] <= 1'b0;
-        end
-      end
-      if (resume_push) begin
-        resume_valid_q[resume_valid_q[0]] <= 1'b1;
-      end
+      resume_valid_q <= {resume_kept[1], 1'b1};
     end
   end
 
   always_ff @(posedge clk) begin
     if (resume_push) begin
-      resume_slot_q[resume_valid_q[0]]  <= next_slot;
-      resume_floor_q[resume_valid_q[0]] <= next_floor;
+      resume_slot_q[0]  <= stage_slot_q[cancel_stage];
+      resume_floor_q[0] <= stage_floor_q[cancel_stage];
+      resume_slot_q[1]  <= resume_slot_q[0];
+      resume_floor_q[1] <= resume_floor_q[0];
+    end else if (resume_valid_q[0] && (resume_pop || !resume_kept[0])) begin
+      resume_slot_q[0]  <= resume_slot_q[1];
+      resume_floor_q[0] <= resume_floor_q[1];
     end
   end
 
