diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,6 +79,12 @@
 end of every run the host stops writing, and once every write has committed, the frame of each page must
 hold the host's last write to each line, so that no write was lost after the last remap either.
 
+A descriptor is skipped when it shares its page or a frame with an earlier one that aborted or was
+skipped, and it was pushed before that descriptor's record entered the FIFO. The model learns this at
+the push from the state of each earlier related descriptor, and at the abort or skip for those pushed
+while it ran. It then expects no read, write or remap of the skipped descriptor, a record of its own
+with [30] set and code 00, and a count in ``PAGES_ABORTED``. Its page stays in its frame.
+
 Main checks
 -----------
 
@@ -117,11 +123,13 @@
        after either reset (``LITE_RESET_READY_EDGES`` in ``pme_tb_common_pkg.sv``), and by the fifth
        when both resets end together
    * - Records and counters
-     - one record for each page that ends, records of remapped pages in remap order and with
-       COMPLETE[29:28] at 00, ``PAGES_DONE``, ``PAGES_ABORTED`` and an empty ``QUEUE_STATUS`` at the end
+     - one record for each page that ends and for each skipped descriptor, records of remapped pages in
+       remap order and with COMPLETE[29:28] at 00, records of skipped descriptors aborted with code 00,
+       ``PAGES_DONE``, ``PAGES_ABORTED`` and an empty ``QUEUE_STATUS`` at the end
    * - Descriptors
      - no read of a page before every earlier descriptor on the same page or on one of its frames has
-       been remapped or aborted, and none before a descriptor pushed ahead of it could start
+       been remapped or aborted, and none before a descriptor pushed ahead of it could start, no read,
+       write or remap of a descriptor that the abort or skip of an earlier related one skips
    * - Rounds
      - every re-copied line written by the host since the round before began, every first pass SETTLE
        cycles after its push was taken, every later round SETTLE cycles after the round before ended
@@ -158,14 +166,14 @@
      - ``late_commit``
    * - ``+test=late_commit +seed=2``
      - ``late_commit`` with other random choices
-   * - ``+test=interleave,errors``
-     - ``interleave``, then ``errors``
-   * - ``+test=interleave,errors +seed=2``
-     - ``interleave``, then ``errors``, with other random choices
-   * - ``+test=converge``
-     - ``converge``
-   * - ``+test=resets,lite_reset``
-     - ``resets``, then ``lite_reset``
+   * - ``+test=interleave,errors,abort_dependent``
+     - ``interleave``, then ``errors``, then ``abort_dependent``
+   * - ``+test=interleave,errors,abort_dependent +seed=2``
+     - ``interleave``, then ``errors``, then ``abort_dependent``, with other random choices
+   * - ``+test=converge,short_final_rate``
+     - ``converge``, then ``short_final_rate``, with its own ``FIGURE cycles_per_line``
+   * - ``+test=resets,lite_reset,lite_unhandshaken``
+     - ``resets``, then ``lite_reset``, then ``lite_unhandshaken``
    * - ``+test=resets +seed=2``
      - ``resets`` with other random choices
    * - ``+test=registers,settle_floor,floor_write,floor_steps``
@@ -248,6 +256,16 @@
      - none
      - each later descriptor first read after the earlier one was remapped, the unrelated pages too,
        destination contents at every remap, no host write lost
+   * - ``abort_dependent``
+     - with CTRL[0] clear, a page moved and moved back, an unrelated page, a page moved into the frame of
+       another page and a third page moved into the frame of the second, then an unrelated page. Each first
+       move aborts on SLVERR at line 3 of its first pass. Once every record is read, the aborted move is
+       pushed again
+     - none
+     - the aborts' records with code SLVERR, the three skipped descriptors' records aborted with code 00
+       and nothing issued for them, the unrelated pages remapped, ``PAGES_ABORTED`` at 5, every line of
+       each page's frame, every line of an aborted move's destination holding its old contents or the
+       line copied, the move pushed again remapped with its page's contents
    * - ``settle_floor``
      - SETTLE_MIN and SETTLE after a core reset, SETTLE values under SETTLE_MIN, one page going live
        with SETTLE at 0, one with SETTLE at 400 and responses 10 to 30 cycles late, the same in each
@@ -287,6 +305,22 @@
      - R5, R7
      - each read answers its own register's value, no response without a transfer taken, the first
        read taken within ``LITE_RESET_READY_EDGES``, the write's register holds the old or the new value
+   * - ``lite_unhandshaken``
+     - one page remapped and its record left in the FIFO with CTRL[0] clear, then a read of COMPLETE and
+       a write of DESC_PUSH, each cut by ``lite_rst_n`` in the cycle after the slave raised its READY.
+       The master drops its VALIDs with the reset, before the next lite edge, and the pin stays low for
+       four lite edges
+     - none
+     - COMPLETE then reads the record, ``QUEUE_STATUS`` shows nothing queued, no response to either
+       transfer
+   * - ``short_final_rate``
+     - SETTLE of 64, THRESHOLD and ROUND_LIMIT of 4, 128 pages pushed with the engine on, reads answered
+       480 to 560 cycles late and writes 300 to 360, ``remap_ready`` high in half the cycles, both ports
+       writing in half the cycles, 80% of the writes to pages in slots, on 16 lines of each
+     - none
+     - ``FIGURE cycles_per_line`` (four decimals) at most 4.0, unrounded, while every slot is busy, with
+       final copies of no line, one line and two lines in the window, and the gaps in the reads listed
+       with the final copies around them
 
 SETTLE in the checks is the settle interval in use, the larger of SETTLE and the floor that SETTLE_MIN
 reads. Every test also checks that no round of a page starts while a read or write of its round before
@@ -413,6 +447,23 @@
      - a descriptor's first read comes SETTLE cycles after every earlier descriptor on the same page or
        on one of its frames was remapped or aborted, and after whatever held back a descriptor pushed
        ahead of it, and no line written before then is copied again in its first re-copy round
+   * - ``skipped``
+     - every test, planned in ``abort_dependent``
+     - a descriptor pushed before the record of an earlier one on its page or one of its frames that
+       aborted or was skipped issues no read and offers no remap, and its record is aborted with code 00
+   * - ``abort_dependent``
+     - ``abort_dependent``
+     - the records, ``PAGES_ABORTED`` and frames of the test's plan above, each skipped descriptor with
+       no line read or written and no remap offered, and each abort at line 3
+   * - ``lite_unhandshaken``
+     - ``lite_unhandshaken``
+     - both transfers cut between READY and the lite edge after it, COMPLETE reading the record that
+       the cut read left in the FIFO, and ``QUEUE_STATUS`` reading no descriptor queued after the cut
+       push
+   * - ``short_final_rate``
+     - ``short_final_rate``
+     - at least one final copy of no line, one of one line and one of two lines in the measuring window,
+       which ends with the last answer of ``QUEUE_STATUS`` with every slot in use
    * - ``writes_kept``
      - every test
      - after the host stops and every write has committed, each page's frame holds the host's last
@@ -612,7 +663,19 @@
   hold that took SETTLE at 0 as 0 came out 7 cycles short (``regs_floor_below.sed`` under Fault knobs).
 * ``long_latency`` measures from the first read of the first page that took over a freed slot, which
   leaves out the first passes of the initial fill, to the last answer of ``QUEUE_STATUS`` with every
-  slot in use.
+  slot in use. ``short_final_rate`` takes the same window.
+* A descriptor pushed after an earlier related one aborted, once that page has nothing in flight and a
+  settle interval has passed, may be pushed before or after the abort's record entered the FIFO, so it
+  may run or be skipped. Once the record has been read it must run. The same holds behind a skipped
+  descriptor whose record has not been read. ``abort_dependent`` pushes its descriptors with CTRL[0]
+  clear and its retry after reading every record, so neither case arises there.
+* A final copy is a page's last round when the remap is offered within a settle interval of that round's
+  last response. A remap offered later than that followed a hold with no line to copy, since the hold's
+  settle step lies between them. In the run of ``+test=short_final_rate`` on the floor steps' RTL, the
+  remap came 9 to 23 cycles after the last response in the first case and 105 cycles or more in the
+  second. The final copy of no line is placed at its remap offer.
+* A master resets with its link, so in ``lite_unhandshaken`` it drops its VALIDs in the same cycle as
+  ``lite_rst_n``, between two lite edges.
 
 Fault knobs
 -----------
diff -ruN a/tb/osuna_pme_tb.sv b/tb/osuna_pme_tb.sv
--- a/tb/osuna_pme_tb.sv
+++ b/tb/osuna_pme_tb.sv
@@ -358,8 +358,14 @@
         s_axil_arvalid <= lite.arvalid;
         s_axil_araddr <= lite.araddr;
         s_axil_rready <= lite.rready;
-      end else if (lite.pulse_low()) begin
-        lite_rst_n <= 1'b0;
+      end else begin
+        if (lite.cut_due(s_axil_arready, s_axil_awready, s_axil_wready)) begin
+          s_axil_arvalid <= 1'b0;
+          s_axil_awvalid <= 1'b0;
+          s_axil_wvalid <= 1'b0;
+        end
+        if (lite.pulse_low())
+          lite_rst_n <= 1'b0;
       end
 
       core_next = !(lite.core_reset_request || sequences.core_reset_request);
diff -ruN a/tb/pme_lite_pkg.sv b/tb/pme_lite_pkg.sv
--- a/tb/pme_lite_pkg.sv
+++ b/tb/pme_lite_pkg.sv
@@ -15,6 +15,8 @@
     bit reset_core_on_accept;
     int pulse_offset;
     int pulse_edges;
+    bit cut_at_ready;
+    longint unsigned cut_at;
     bit after_release;
     bit [1:0] response;
     bit [31:0] read_data;
@@ -36,6 +38,8 @@
       reset_core_on_accept = 0;
       pulse_offset = -1;
       pulse_edges = 0;
+      cut_at_ready = 0;
+      cut_at = 0;
       after_release = 0;
       response = 0;
       read_data = 0;
@@ -232,6 +236,29 @@
       arvalid = 0;
     endfunction
 
+    // A transfer planned to be cut: in the first cycle that the slave's READY is high, between two lite edges,
+    // the reset pin falls for four lite edges and the master drops its VALIDs with it, as a master that
+    // resets with its link does, so that no handshake takes place
+    function bit cut_due(bit arready_pin, bit awready_pin, bit wready_pin);
+      pme_lite_request request;
+      request = (write_current != null) ? write_current : read_current;
+      if (request == null)
+        return 0;
+      if (!request.cut_at_ready || request.accepted || request.cut_at != 0 || pulse_planned)
+        return 0;
+      if (request.write ? !(awvalid && wvalid && awready_pin && wready_pin) : !(arvalid && arready_pin))
+        return 0;
+      request.cut_at = cycle;
+      pulse_planned = 1;
+      pulse_at = cycle;
+      pulse_edges = 4;
+      pulse_low_seen = 0;
+      awvalid = 0;
+      wvalid = 0;
+      arvalid = 0;
+      return 1;
+    endfunction
+
     function bit taken(pme_lite_request request);
       if (request == null)
         return 0;
diff -ruN a/tb/pme_model_pkg.sv b/tb/pme_model_pkg.sv
--- a/tb/pme_model_pkg.sv
+++ b/tb/pme_model_pkg.sv
@@ -6,7 +6,7 @@
   import pme_tb_common_pkg::*;
   import pme_memory_pkg::*;
 
-  typedef enum int {PUSHING, QUEUED, ACTIVE, DONE, ABORTED, ABANDONED, REFUSED} migration_state_e;
+  typedef enum int {PUSHING, QUEUED, ACTIVE, DONE, ABORTED, ABANDONED, REFUSED, SKIPPED} migration_state_e;
 
   typedef struct {
     bit [27:0] tag;
@@ -89,6 +89,11 @@
     bit [1:0] abort_response;
     bit recorded;
     bit record_expected;
+    bit [31:0] record_value;
+    bit skip_expected;
+    bit skip_uncertain;
+    pme_migration skip_cause;
+    pme_migration skip_on [$];
     bit waited_for_room;
     bit held;
     int latency_extra;
@@ -101,6 +106,7 @@
     longint unsigned quiet_at;
     longint unsigned round_start_at;
     longint unsigned round_start_quiet_at;
+    longint unsigned round_starts [$];
     longint unsigned held_seen_at;
     longint unsigned window_from;
     longint unsigned hold_latest_start;
@@ -144,6 +150,10 @@
       abort_response = 0;
       recorded = 0;
       record_expected = 0;
+      record_value = 0;
+      skip_expected = 0;
+      skip_uncertain = 0;
+      skip_cause = null;
       waited_for_room = 0;
       held = 0;
       latency_extra = 0;
@@ -176,8 +186,11 @@
       return reads_out == 0 && writes_out == 0 && reads_waiting_write == 0;
     endfunction
 
-    // A descriptor keeps its slot from assignment until its record is written
+    // A descriptor keeps its slot from assignment until its record is written. One that will be skipped
+    // never waits in a slot of its own.
     function bit holds_slot();
+      if (skip_expected)
+        return 0;
       return state == PUSHING || state == QUEUED || state == ACTIVE || (state == ABORTED && busy());
     endfunction
 
@@ -185,6 +198,20 @@
     function bit phantom();
       return optional && first_read_at == 0 && (state == PUSHING || state == QUEUED);
     endfunction
+
+    // What the descriptor that skips this one did, for messages
+    function string skip_reason();
+      string reason;
+      reason = $sformatf("%s, pushed before it on the same page or frame, ", skip_cause.name());
+      if (skip_cause.skip_expected)
+        return {reason, "was skipped"};
+      return {reason, "aborted"};
+    endfunction
+
+    // Queued, and known to end in a skip record of its own
+    function bit skip_pending();
+      return skip_expected && (state == PUSHING || state == QUEUED);
+    endfunction
   endclass
 
   typedef class pme_hold_monitor;
@@ -206,6 +233,7 @@
     int records;
     int remaps;
     int aborts;
+    int skips;
     int records_maybe_lost;
     longint unsigned first_pass_free_cycles;
     int first_pass_worst;
@@ -219,6 +247,7 @@
       records = 0;
       remaps = 0;
       aborts = 0;
+      skips = 0;
       records_maybe_lost = 0;
       first_pass_free_cycles = 0;
       first_pass_worst = 0;
@@ -308,6 +337,9 @@
         if ((list[i].state == ACTIVE || list[i].state == ABORTED) && list[i].slot == slot)
           return list[i];
       foreach (list[i])
+        if ((list[i].state == PUSHING || list[i].state == QUEUED) && !list[i].skip_expected)
+          return list[i];
+      foreach (list[i])
         if (list[i].state == PUSHING || list[i].state == QUEUED)
           return list[i];
       foreach (list[i])
@@ -348,6 +380,66 @@
         return;
       migration.push_index = pushed.size();
       pushed.push_back(migration);
+      if (!migration.optional)
+        skip_sources(migration);
+    endfunction
+
+    // Earlier related descriptors that decide, at its push, whether a descriptor will be skipped. One that
+    // has not ended yet skips it if it aborts or is skipped itself. One that ended so, with its record
+    // certainly not yet in the FIFO, skips it at once. Where the record may have entered, either outcome
+    // is allowed.
+    function void skip_sources(pme_migration migration);
+      pme_migration earlier;
+      for (int i = 0; i < migration.push_index; i++) begin
+        earlier = pushed[i];
+        if (earlier.optional || !related(earlier, migration))
+          continue;
+        case (earlier.state)
+          PUSHING, QUEUED, ACTIVE: begin
+            if (earlier.skip_expected || earlier.skip_uncertain)
+              migration.skip_uncertain = 1;
+            else
+              migration.skip_on.push_back(earlier);
+          end
+          ABORTED: begin
+            if (earlier.recorded)
+              continue;
+            if (earlier.busy() || cycle < earlier.quiet_at + settings.settle_since(earlier.quiet_at))
+              skip_due(migration, earlier);
+            else
+              migration.skip_uncertain = 1;
+          end
+          default: begin
+          end
+        endcase
+      end
+    endfunction
+
+    // A descriptor that will be skipped, and those pushed behind it that it skips in turn
+    function void skip_due(pme_migration migration, pme_migration cause);
+      if (migration.skip_expected || migration.state == ABANDONED || migration.state == REFUSED)
+        return;
+      migration.skip_cause = cause;
+      if (migration.state != PUSHING && migration.state != QUEUED) begin
+        fail_check("skipped", $sformatf("%s started at cycle %0d, yet %s before its record", migration.name(),
+                                        migration.first_read_at, migration.skip_reason()));
+        return;
+      end
+      migration.skip_expected = 1;
+      migration.skip_uncertain = 0;
+      migration.record_expected = 1;
+      skips++;
+      aborted_since_reset++;
+      skip_followers(migration);
+    endfunction
+
+    function void skip_followers(pme_migration ended);
+      for (int i = ended.push_index + 1; i < pushed.size(); i++)
+        foreach (pushed[i].skip_on[j])
+          if (pushed[i].skip_on[j] == ended) begin
+            skip_due(pushed[i], ended);
+            break;
+          end
     endfunction
 
     // Two descriptors depend on each other when they name one host page or share a frame
@@ -364,6 +456,11 @@
       bound = 0;
       bound_by = null;
       blocker = null;
+      if (migration.skip_expected) begin
+        if (migration.skip_cause.holds_slot())
+          blocker = migration.skip_cause;
+        return;
+      end
       for (int i = 0; i < migration.push_index; i++) begin
         earlier = pushed[i];
         if (earlier.phantom() || !related(earlier, migration))
@@ -568,6 +665,10 @@
                            migration.expected_slot));
           if (migration.forbidden_slot >= 0 && slot == migration.forbidden_slot)
             fail($sformatf("%s got slot %0d, which an aborted page still holds", migration.name(), slot));
+          if (migration.skip_expected)
+            fail_check("skipped", $sformatf("%s: line %0d read at cycle %0d in slot %0d, yet %s before its record",
+                                            migration.name(), line, presented, slot, migration.skip_reason()));
+          migration.skip_uncertain = 0;
           slot_owner[slot] = migration;
           migration.slot = slot;
           migration.state = ACTIVE;
@@ -595,6 +696,7 @@
       if (migration.state == ACTIVE && migration.idle()) begin
         migration.round_start_at = presented;
         migration.round_start_quiet_at = migration.quiet_at;
+        migration.round_starts.push_back(presented);
       end
 
       // Round barrier: the bench sees no round number, so it takes a round's start from the ports.
@@ -764,6 +866,7 @@
       aborted_since_reset++;
       hold.page_ended(migration);
       check_slot_free(migration);
+      skip_followers(migration);
     endfunction
 
     function void remap_offered(bit [63:0] data);
@@ -774,6 +877,9 @@
         return;
       end
       migration.offered_at = cycle;
+      if (migration.skip_expected)
+        fail_check("skipped", $sformatf("%s: remap offered at cycle %0d, yet %s before its record",
+                                        migration.name(), cycle, migration.skip_reason()));
       if (data[35:0] != migration.destination)
         fail($sformatf("%s: remap names frame %09h, destination is %09h", migration.name(), data[35:0],
                        migration.destination));
@@ -858,12 +964,35 @@
           found = migrations[i];
           break;
         end
+
+      // A descriptor whose skip could not be told at its push may show one
+      if (found == null && value[30] && value[29:28] == 2'b00)
+        foreach (pushed[i])
+          if (pushed[i].page.tag == value[27:0] && pushed[i].skip_uncertain && pushed[i].state == QUEUED) begin
+            found = pushed[i];
+            found.skip_expected = 1;
+            found.skip_uncertain = 0;
+            skips++;
+            aborted_since_reset++;
+            break;
+          end
       if (found == null) begin
         fail($sformatf("completion record %08h names no finished page", value));
         return;
       end
       found.recorded = 1;
+      found.record_value = value;
       records++;
+      if (found.skip_pending()) begin
+        if (!value[30] || value[29:28] != 2'b00)
+          fail_check("skipped", $sformatf("%s: record %08h, a skipped descriptor's record is aborted with code 00",
+                                          found.name(), value));
+        found.state = SKIPPED;
+        forget_source(found);
+        return;
+      end
+      if (found.state == ABORTED)
+        forget_source(found);
       if (value[30] != (found.state == ABORTED))
         fail($sformatf("%s: record %08h, page %s", found.name(), value, found.state.name()));
       if (found.state == ABORTED && value[29:28] != found.abort_response)
@@ -887,7 +1016,8 @@
       int count;
       count = 0;
       foreach (migrations[i])
-        if (migrations[i].state == ACTIVE || (migrations[i].live() && !migrations[i].optional))
+        if (migrations[i].state == ACTIVE
+            || (migrations[i].live() && !migrations[i].optional && !migrations[i].skip_expected))
           count++;
       return count;
     endfunction
@@ -905,7 +1035,7 @@
     function bit all_quiet();
       foreach (migrations[i])
         if (migrations[i].busy() || migrations[i].state == ACTIVE
-            || (migrations[i].live() && !migrations[i].optional))
+            || (migrations[i].live() && !migrations[i].optional && !migrations[i].skip_expected))
           return 0;
       return 1;
     endfunction
@@ -932,7 +1062,8 @@
 
     function void final_check();
       foreach (migrations[i]) begin
-        if (migrations[i].state == ACTIVE || (migrations[i].live() && !migrations[i].optional))
+        if (migrations[i].state == ACTIVE
+            || (migrations[i].live() && !migrations[i].optional && !migrations[i].skip_expected))
           fail($sformatf("%s never finished (state %s, %0d lines read)", migrations[i].name(),
                          migrations[i].state.name(), migrations[i].reads_total));
         if (migrations[i].record_expected && !migrations[i].recorded)
diff -ruN a/tb/pme_sequences.sv b/tb/pme_sequences.sv
--- a/tb/pme_sequences.sv
+++ b/tb/pme_sequences.sv
@@ -62,6 +62,7 @@
   longint unsigned slots_full_first;
   longint unsigned slots_full_last;
   bit targeting;
+  bit targets_live;
   longint unsigned watchdog_cycles;
   longint unsigned test_started_at;
   int page_count;
@@ -80,6 +81,7 @@
     slots_full_first = 0;
     slots_full_last = 0;
     targeting = 0;
+    targets_live = 0;
     watchdog_cycles = 200000;
     test_started_at = 0;
     page_count = 0;
@@ -374,12 +376,13 @@
     end
   endfunction
 
-  // Port 1 writes the hot pages when there are any, cold pages get no write at all
+  // Port 1 writes the hot pages when there are any, cold pages get no write at all. With targets_live set,
+  // only pages in slots are written.
   function automatic void refresh_targets();
     bit [27:0] hot [$];
     bit [27:0] light [$];
     foreach (model.migrations[i])
-      if (model.migrations[i].state == QUEUED || model.migrations[i].state == ACTIVE) begin
+      if ((model.migrations[i].state == QUEUED && !targets_live) || model.migrations[i].state == ACTIVE) begin
         if (model.migrations[i].page.heat == 2)
           hot.push_back(model.migrations[i].page.tag);
         else if (model.migrations[i].page.heat == 1)
@@ -1934,6 +1937,176 @@
     scenario_done("dependent_alone");
   endtask
 
+  // Descriptors behind a move that aborts
+
+  // Every line of a page's frame against the page as the host wrote it; returns the lines that differ
+  function automatic int frame_wrong(string name, pme_page target);
+    line_t value;
+    int wrong;
+    wrong = 0;
+    for (int line = 0; line < LINES; line++) begin
+      value = memory.read({target.frame, 6'(line)});
+      if (value != target.image[line]) begin
+        wrong++;
+        if (wrong <= 2)
+          fail_check(name, $sformatf("page %07h: line %0d of its frame %09h holds %s, expected %s", target.tag, line,
+                                     target.frame, model.describe(value), model.describe(target.image[line])));
+      end
+    end
+    if (wrong > 2)
+      fail_check(name, $sformatf("page %07h: %0d of the 64 lines of its frame %09h differ from the page", target.tag,
+                                 wrong, target.frame));
+    return wrong;
+  endfunction
+
+  // The destination of an aborted move holds, in every line, what it held before or the line copied there
+  function automatic int left_wrong(string name, pme_migration migration);
+    line_t value;
+    bit [41:0] address;
+    int wrong;
+    wrong = 0;
+    for (int line = 0; line < LINES; line++) begin
+      address = {migration.destination, 6'(line)};
+      value = memory.read(address);
+      if (value != pme_memory::original(address) && value != migration.page.image[line]) begin
+        wrong++;
+        if (wrong <= 2)
+          fail_check(name, $sformatf("%s: line %0d of the destination %09h holds %s, neither its old contents nor the page's line",
+                                     migration.name(), line, migration.destination, model.describe(value)));
+      end
+    end
+    return wrong;
+  endfunction
+
+  // A skipped descriptor's record: valid, aborted, code 00 and its own page
+  function automatic bit skipped_as_planned(string name, pme_migration migration);
+    bit [31:0] expected;
+    expected = {1'b1, 1'b1, OKAY, migration.page.tag};
+    if (migration.state != SKIPPED || migration.record_value != expected || migration.reads_total != 0
+        || migration.writes_total != 0 || migration.offered_at != 0) begin
+      fail_check(name, $sformatf("%s ended %s with record %08h, %0d lines read, %0d written, remap offered at cycle %0d; expected skipped with record %08h and nothing issued",
+                                 migration.name(), migration.state.name(), migration.record_value,
+                                 migration.reads_total, migration.writes_total, migration.offered_at, expected));
+      return 0;
+    end
+    $display("CHECK %s: %s skipped, record %08h", name, migration.name(), migration.record_value);
+    return 1;
+  endfunction
+
+  function automatic bit aborted_as_planned(string name, pme_migration migration);
+    bit [31:0] expected;
+    expected = {1'b1, 1'b1, SLVERR, migration.page.tag};
+    if (migration.state != ABORTED || migration.record_value != expected || migration.line_reads[3] != 1
+        || migration.first_pass_count == LINES) begin
+      fail_check(name, $sformatf("%s ended %s with record %08h after %0d reads, line 3 read %0d times; expected an abort in the first pass with record %08h",
+                                 migration.name(), migration.state.name(), migration.record_value,
+                                 migration.reads_total, migration.line_reads[3], expected));
+      return 0;
+    end
+    $display("CHECK %s: %s aborted at cycle %0d after %0d reads, record %08h", name, migration.name(),
+             migration.abort_at, migration.reads_total, migration.record_value);
+    return 1;
+  endfunction
+
+  // Both forms of a descriptor behind a move that aborts on SLVERR at line 3 of its first pass, all pushed
+  // with CTRL[0] clear: the page moved back to the frame it never left, and a page moved into the frame of
+  // the aborted page, followed by a page moved into that page's frame in turn. Each is skipped, and the
+  // unrelated pages behind them run. Once every record has been read, the aborted move is pushed again and
+  // must run as any move.
+  task automatic test_abort_dependent();
+    pme_migration leaving;
+    pme_migration back;
+    pme_migration between;
+    pme_migration aborting;
+    pme_migration arriving;
+    pme_migration behind;
+    pme_migration after;
+    pme_migration retry;
+    pme_migration pages [$];
+    pme_page target;
+    pme_injection injection;
+    bit [31:0] data;
+    bit created;
+    string name;
+    name = "abort_dependent";
+    scenario_expect(name);
+    settings.read_latency_min = 4;
+    settings.read_latency_max = 20;
+    settings.write_latency_min = 4;
+    settings.write_latency_max = 20;
+    configure(16, 65, 0);
+
+    leaving = quiet_page();
+    back = model.add_move(leaving.page, leaving.destination, leaving.source);
+    between = quiet_page();
+    aborting = quiet_page();
+    target = fresh_page();
+    arriving = model.add_move(target, target.frame, aborting.source);
+    target = fresh_page();
+    behind = model.add_move(target, target.frame, arriving.source);
+    after = quiet_page();
+    injection = new(leaving.page.tag, 0, 4, 0, SLVERR, 0);
+    fabric.inject(injection);
+    injection = new(aborting.page.tag, 0, 4, 0, SLVERR, 0);
+    fabric.inject(injection);
+    pages = '{leaving, back, between, aborting, arriving, behind, after};
+    push_all(pages);
+    polling = 1;
+    write_register(CTRL, 1);
+    wait_quiet(20000);
+    drain_records(4000);
+    polling_off();
+
+    // records, counters and frames with the host stopped
+    created = aborted_as_planned(name, leaving);
+    created &= aborted_as_planned(name, aborting);
+    created &= skipped_as_planned(name, back);
+    created &= skipped_as_planned(name, arriving);
+    created &= skipped_as_planned(name, behind);
+    foreach (pages[i])
+      if ((pages[i] == between || pages[i] == after) && pages[i].state != DONE) begin
+        fail_check(name, $sformatf("%s, behind a skipped descriptor, ended %s", pages[i].name(), pages[i].state.name()));
+        created = 0;
+      end
+    read_register(PAGES_ABORTED, data);
+    $display("CHECK %s: PAGES_ABORTED reads %0d", name, data);
+    if (data != 5 || model.aborted_since_reset != 5) begin
+      fail_check(name, $sformatf("PAGES_ABORTED reads %0d and the model counts %0d, for two aborts and three skips",
+                                 data, model.aborted_since_reset));
+      created = 0;
+    end
+    foreach (pages[i])
+      if (pages[i] != between && pages[i] != after && pages[i] != back) begin
+        if (pages[i].page.frame != pages[i].source) begin
+          fail_check(name, $sformatf("%s: page mapped to frame %09h, not to its source", pages[i].name(),
+                                     pages[i].page.frame));
+          created = 0;
+        end
+        if (frame_wrong(name, pages[i].page) > 0)
+          created = 0;
+      end
+    if (left_wrong(name, leaving) > 0 || left_wrong(name, aborting) > 0)
+      created = 0;
+
+    // the aborted move again, pushed once its record has been read
+    retry = model.add_move(leaving.page, leaving.source, leaving.destination);
+    polling = 1;
+    push_expect(retry);
+    wait_state(retry, DONE, 8000);
+    drain_records(4000);
+    $display("CHECK %s: %s pushed at cycle %0d, first read at %0d, remapped at %0d, record %08h", name, retry.name(),
+             retry.push_taken_at, retry.first_read_at, retry.ended_at, retry.record_value);
+    if (retry.state != DONE || retry.record_value != {1'b1, 1'b0, OKAY, retry.page.tag}
+        || retry.page.frame != retry.destination || frame_wrong(name, retry.page) > 0) begin
+      fail_check(name, $sformatf("%s, the aborted move pushed again, ended %s with record %08h, page in frame %09h",
+                                 retry.name(), retry.state.name(), retry.record_value, retry.page.frame));
+      created = 0;
+    end
+    if (created)
+      scenario_done(name);
+    finish_run(20000);
+  endtask
+
   // SETTLE under SETTLE_MIN reads back as written and acts as SETTLE_MIN, with host writes committing at
   // the very end of SETTLE_MIN
   task automatic test_settle_floor();
@@ -2700,6 +2873,199 @@
     finish_run(1000);
   endtask
 
+  // A register access cut by an AXI4-Lite reset after the slave raised its READY, with VALID dropped before
+  // the next lite edge. Returns 0 where the cut did not come about.
+  task automatic cut_access(string name, pme_lite_request request, output bit seen);
+    string what;
+    what = $sformatf("read of %03h", request.address);
+    if (request.write)
+      what = $sformatf("write of %03h", request.address);
+    request.cut_at_ready = 1;
+    while (!request.done)
+      @(posedge clk);
+    seen = request.cut_at != 0 && request.lost && !request.accepted;
+    $display("CHECK %s: %s presented at lite edge %0d, READY high and VALID and lite_rst_n dropped at cycle %0d",
+             name, what, request.presented_lite, request.cut_at);
+    if (!seen)
+      fail_check(name, $sformatf("%s: not cut between READY and its handshake (cut at cycle %0d, %s)", what,
+                                 request.cut_at, request.accepted ? "taken" : "not taken"));
+    while (!lite.idle() || lite.pulse_planned || !resets.lite_pin)
+      @(posedge clk);
+  endtask
+
+  // A read of COMPLETE and a push, each cut by an AXI4-Lite reset between the slave's READY and the
+  // handshake that never came. The record stays in the FIFO, and nothing is queued.
+  task automatic test_lite_unhandshaken();
+    pme_migration migration;
+    pme_page target;
+    pme_lite_request request;
+    bit [31:0] expected;
+    bit [31:0] data;
+    bit seen;
+    bit created;
+    string name;
+    name = "lite_unhandshaken";
+    scenario_expect(name);
+
+    // one page finished, its record waiting, CTRL[0] clear
+    migration = quiet_page();
+    push_expect(migration);
+    write_register(CTRL, 1);
+    wait_state(migration, DONE, 8000);
+    write_register(CTRL, 0);
+    cycles(100);
+    read_register(IRQ_STATUS, data);
+    if (!data[0])
+      fail_check(name, $sformatf("IRQ_STATUS reads %08h with the record of %s due in the FIFO", data,
+                                 migration.name()));
+
+    request = lite.read(COMPLETE);
+    cut_access(name, request, seen);
+    created = seen;
+    read_register(COMPLETE, data);
+    model.record(data);
+    expected = {1'b1, 1'b0, OKAY, migration.page.tag};
+    $display("CHECK %s: COMPLETE reads %08h after the cut read", name, data);
+    if (data != expected)
+      fail_check(name, $sformatf("COMPLETE reads %08h after a read of it cut before its handshake, expected the record %08h",
+                                 data, expected));
+
+    // a push cut the same way, with a descriptor in the registers
+    target = fresh_page();
+    write_register(DESC_TAG, {4'h0, target.tag});
+    write_register(DESC_SRC_LO, target.frame[31:0]);
+    write_register(DESC_SRC_HI, {28'h0, target.frame[35:32]});
+    write_register(DESC_DST_LO, 32'h5eed_0000);
+    write_register(DESC_DST_HI, 32'h0);
+    request = lite.write(DESC_PUSH, 32'h1);
+    cut_access(name, request, seen);
+    created &= seen;
+    read_register(QUEUE_STATUS, data);
+    $display("CHECK %s: QUEUE_STATUS reads %08h after the cut push", name, data);
+    if (data[7:0] != 0 || !data[17])
+      fail_check(name, $sformatf("QUEUE_STATUS reads %08h after a push cut before its handshake, expected no descriptor queued",
+                                 data));
+    if (created)
+      scenario_done(name);
+    finish_run(4000);
+  endtask
+
+  // Short final copies at full rate
+
+  // Lines of a remapped page's final copy and the cycle it took the engine. The final copy is the page's
+  // last round when the remap follows that round's last response at once. A remap that comes a settle
+  // interval or more after the last response followed a hold's settle step with no line to copy.
+  function automatic int final_lines(pme_migration migration, output longint unsigned at);
+    int count;
+    if (migration.offered_at >= migration.quiet_at + settings.settle_effective()) begin
+      at = migration.offered_at;
+      return 0;
+    end
+    at = migration.round_starts[$];
+    count = 0;
+    foreach (migration.read_times[i])
+      if (migration.read_times[i] >= at)
+        count++;
+    return count;
+  endfunction
+
+  // Every slot busy with pages that the host writes on 16 lines while they are in slots, so that most
+  // pages end in a final copy of a few lines or none. The fabric answers a read in 480 to 560 cycles and
+  // a write in 300 to 360. The copy rate is measured from the first read of the first page that took
+  // over a freed slot to the last answer of QUEUE_STATUS with every slot in use, and the window must hold
+  // final copies of none, one and two lines.
+  task automatic test_short_final_rate();
+    pme_migration pages [$];
+    longint unsigned window_start;
+    longint unsigned window_end;
+    longint unsigned at;
+    longint unsigned previous;
+    int sizes [4];
+    string kinds [3];
+    string near;
+    int lines;
+    int shown;
+    string name;
+    name = "short_final_rate";
+    kinds = '{"no line", "one line", "two lines"};
+    scenario_expect(name);
+    watchdog_cycles = 400000;
+    settings.read_latency_min = 480;
+    settings.read_latency_max = 560;
+    settings.write_latency_min = 300;
+    settings.write_latency_max = 360;
+    settings.remap_ready_percent = 50;
+    settings.hold_limit = 6000;
+    configure(64, 4, 4);
+    foreach (snoop[i]) begin
+      snoop[i].rate_percent = 50;
+      snoop[i].migrating_percent = 80;
+      snoop[i].target_lines = 16;
+    end
+    targeting = 1;
+    targets_live = 1;
+    polling = 1;
+    slot_watch = 1;
+    for (int index = 0; index < QUEUE_DEPTH; index++)
+      pages.push_back(new_page());
+    write_register(CTRL, 1);
+    push_all(pages);
+    wait_quiet(300000);
+    slot_watch = 0;
+    targets_live = 0;
+
+    window_start = pages[slot_count].first_read_at;
+    window_end = slots_full_last;
+    $display("STAT every slot in use from cycle %0d to %0d, window from cycle %0d", slots_full_first, slots_full_last,
+             window_start);
+    if (slots_full_first == 0 || window_start == 0 || window_end < window_start + 4000) begin
+      fail_check(name, $sformatf("no window of every slot busy to measure (QUEUE_STATUS full from %0d to %0d, window from %0d)",
+                                 slots_full_first, slots_full_last, window_start));
+      finish_run(20000);
+      return;
+    end
+    copy_rate(window_start, window_end);
+
+    // final copies that took the engine in the window, by length
+    sizes = '{0, 0, 0, 0};
+    foreach (pages[i])
+      if (pages[i].state == DONE) begin
+        lines = final_lines(pages[i], at);
+        if (at >= window_start && at <= window_end)
+          sizes[(lines < 3) ? lines : 3]++;
+      end
+    $display("CHECK %s: final copies in the window: %0d of no line, %0d of one, %0d of two, %0d longer", name,
+             sizes[0], sizes[1], sizes[2], sizes[3]);
+    foreach (kinds[size])
+      if (sizes[size] == 0)
+        fail_check(name, $sformatf("no final copy of %s in the measuring window", kinds[size]));
+
+    // the first gaps, each with the final copies that took the engine within 40 cycles of it
+    shown = 0;
+    previous = 0;
+    foreach (fabric.read_times[i]) begin
+      if (fabric.read_times[i] < window_start || fabric.read_times[i] > window_end)
+        continue;
+      if (previous != 0 && fabric.read_times[i] - previous > 4 && shown < 8) begin
+        shown++;
+        near = "";
+        foreach (pages[j])
+          if (pages[j].state == DONE) begin
+            lines = final_lines(pages[j], at);
+            if (at + 40 >= previous && at <= fabric.read_times[i] + 40)
+              near = {near, $sformatf(", final copy of %s at cycle %0d with %0d to copy", pages[j].name(), at,
+                                      lines)};
+          end
+        $display("CHECK %s: read at cycle %0d, %0d cycles after the one before%s", name, fabric.read_times[i],
+                 fabric.read_times[i] - previous, near);
+      end
+      previous = fabric.read_times[i];
+    end
+    if (sizes[0] > 0 && sizes[1] > 0 && sizes[2] > 0)
+      scenario_done(name);
+    finish_run(20000);
+  endtask
+
   // background: completion records, snoop targets and the watchdog
 
   // First and last answer of QUEUE_STATUS with every slot in use
@@ -2784,14 +3150,18 @@
       "floor_steps": test_floor_steps();
       "floor_cost": test_floor_cost();
       "lite_reset": test_lite_reset();
+      "abort_dependent": test_abort_dependent();
+      "lite_unhandshaken": test_lite_unhandshaken();
+      "short_final_rate": test_short_final_rate();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
   function automatic bit known_test(string name);
-    string names [15];
+    string names [18];
     names = '{"workload", "late_commit", "interleave", "converge", "errors", "resets", "registers", "backpressure",
-              "long_latency", "dependent", "settle_floor", "floor_write", "floor_steps", "floor_cost", "lite_reset"};
+              "long_latency", "dependent", "settle_floor", "floor_write", "floor_steps", "floor_cost", "lite_reset",
+              "abort_dependent", "lite_unhandshaken", "short_final_rate"};
     foreach (names[i])
       if (names[i] == name)
         return 1;
@@ -2809,8 +3179,10 @@
     slots_full_last = 0;
     watchdog_cycles = 200000;
     failure_limit = 20;
+    targets_live = 0;
     foreach (snoop[i]) begin
       snoop[i].migrating_percent = 0;
+      snoop[i].target_lines = 64;
       snoop[i].targets.delete();
       snoop[i].fixed_lines = 64;
       snoop[i].watching = 0;
diff -ruN a/tb/pme_snoop_pkg.sv b/tb/pme_snoop_pkg.sv
--- a/tb/pme_snoop_pkg.sv
+++ b/tb/pme_snoop_pkg.sv
@@ -36,6 +36,7 @@
 
     int rate_percent;
     int migrating_percent;
+    int target_lines;
     bit [27:0] targets [$];
     bit [27:0] others [$];
     aim_t aims [$];
@@ -72,6 +73,7 @@
       ready = 0;
       rate_percent = 100;
       migrating_percent = 0;
+      target_lines = 64;
       fixed = 0;
       by_round = 0;
       fixed_tag = 0;
@@ -128,7 +130,7 @@
       end else if (!by_round || !round_aim(tag, line)) begin
         if (targets.size() > 0 && chance(migrating_percent)) begin
           tag = targets[$urandom_range(targets.size() - 1, 0)];
-          line = $urandom_range(63, 0);
+          line = 6'(LINES / target_lines * $urandom_range(target_lines - 1, 0));
         end else begin
           tag = (others.size() > 0) ? others[$urandom_range(others.size() - 1, 0)] : 28'h0f0_0000;
           line = $urandom_range(63, 0);
