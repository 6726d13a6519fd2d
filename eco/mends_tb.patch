diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 13:58:18.066314465 +0000
+++ b/tb/README.rst	2026-12-22 13:58:18.071594499 +0000
@@ -80,9 +80,10 @@
 hold the host's last write to each line, so that no write was lost after the last remap either.
 
 A descriptor is skipped when it shares its page or a frame with an earlier one that aborted or was
-skipped, and it was pushed before that descriptor's record entered the FIFO. The model learns this at
-the push from the state of each earlier related descriptor, and at the abort or skip for those pushed
-while it ran. It then expects no read, write or remap of the skipped descriptor, a record of its own
+skipped, and it was pushed before software read that descriptor's record from COMPLETE. The AXI4-Lite
+slave takes one transfer at a time, and the bench reads every record itself, so at each push it knows
+which records have been read. The model learns the skip at the push from the state of each earlier
+related descriptor, and at the abort or skip for those pushed while it ran. It then expects no read, write or remap of the skipped descriptor, a record of its own
 with [30] set and code 00, and a count in ``PAGES_ABORTED``. Its page stays in its frame.
 
 Main checks
@@ -182,8 +183,9 @@
      - ``backpressure``
    * - ``+test=long_latency``
      - ``long_latency``, with its own ``FIGURE cycles_per_line``
-   * - ``+test=dependent``
-     - ``dependent``
+   * - ``+test=dependent,short_round_rate,short_round_fast``
+     - ``dependent``, ``short_round_rate``, then ``short_round_fast``, the last two each with its own
+       ``FIGURE cycles_per_line``
 
 Each test also runs alone with ``+test=NAME``. The tests are these.
 
@@ -263,7 +265,10 @@
        pushed again. Then, with CTRL[0] clear, a page whose line 2 write is answered 1,500 cycles late, a
        page that aborts, a head on the first page's tag and the aborted page's destination, two unrelated
        pages, a page moved into the aborted page's source and an unrelated page. Then a move that shares
-       only its source frame with a running move. Last, SLOTS pages that abort on their first read and
+       only its source frame with a running move. Then, in ``pushed_before_read``, twice a page that aborts
+       with nothing queued, and once its record is in the FIFO and before COMPLETE is read, the page moved
+       back, or another page moved into the aborted page's source. Last, SLOTS pages that abort on their
+       first read and
        six unrelated pages, all pushed with CTRL[0] clear, then an unrelated page and a retry of the first
        aborted move
      - none
@@ -273,8 +278,9 @@
        line copied, the move pushed again remapped with its page's contents. The head that overlaps the
        busy and the aborted page skipped with its record after the busy page's record, the page three
        places behind it skipped, the pages between remapped. The move on a shared source first read
-       after the running move was remapped. With every slot kept, the six queued pages skipped, and the
-       two pages pushed afterwards remapped
+       after the running move was remapped. Each move pushed before COMPLETE was read skipped, and both
+       moves pushed again after every record was read remapped. With every slot kept and every record
+       read, the six queued pages skipped, and the two pages pushed afterwards remapped
    * - ``settle_floor``
      - SETTLE_MIN and SETTLE after a core reset, SETTLE values under SETTLE_MIN, one page going live
        with SETTLE at 0, one with SETTLE at 400 and responses 10 to 30 cycles late, the same in each
@@ -330,6 +336,20 @@
      - ``FIGURE cycles_per_line`` (four decimals) at most 4.0, unrounded, while every slot is busy, with
        final copies of no line, one line and two lines in the window, and the gaps in the reads listed
        with the final copies around them
+   * - ``short_round_rate``
+     - SETTLE of 64, THRESHOLD of 1 and ROUND_LIMIT of 4, 256 pages pushed with the engine on and the
+       queue kept near full, reads and writes answered 40 to 200 cycles late, ``remap_ready`` high in
+       half the cycles, both ports writing in half the cycles, 80% of the writes to pages in slots, on
+       16 lines of each
+     - none
+     - ``FIGURE cycles_per_line`` (four decimals) at most 4.0, unrounded, while every slot is busy, with
+       re-copy rounds of one line and final copies of one and two lines in the window, and the gaps in
+       the reads listed with the short copies around them
+   * - ``short_round_fast``
+     - as ``short_round_rate``, with THRESHOLD of 2, 320 pages, the writes on 4 lines of each page and
+       reads and writes answered 10 to 40 cycles late
+     - none
+     - as ``short_round_rate``, with final copies of one and two lines in the window
 
 SETTLE in the checks is the settle interval in use, the larger of SETTLE and the floor that SETTLE_MIN
 reads. Every test also checks that no round of a page starts while a read or write of its round before
@@ -434,8 +454,8 @@
        again while its read or write is out
    * - ``paired_errors``
      - ``errors``, both seeds
-     - eight aborted pages fill the completion FIFO, so that aborted pages keep their slots; then, slot by
-       slot, a page whose first write answers SLVERR and a page whose third read answers DECERR, the
+     - with no record read, so that aborted pages keep their slots, slot by slot a page whose first
+       write answers SLVERR and a page whose third read answers DECERR, the
        write response on the edge of the read error beat; each pair aborts on one edge, and each record
        gives its own page's code, for a write error in every slot
    * - ``core_reset_cut``
@@ -458,8 +478,9 @@
        ahead of it, and no line written before then is copied again in its first re-copy round
    * - ``skipped``
      - every test, planned in ``abort_dependent``
-     - a descriptor pushed before the record of an earlier one on its page or one of its frames that
-       aborted or was skipped issues no read and offers no remap, and its record is aborted with code 00
+     - a descriptor pushed before COMPLETE returned the record of an earlier one on its page or one of
+       its frames that aborted or was skipped issues no read and offers no remap, and its record is
+       aborted with code 00
    * - ``abort_dependent``
      - ``abort_dependent``
      - the records, ``PAGES_ABORTED`` and frames of the test's plan above, each skipped descriptor with
@@ -469,10 +490,29 @@
      - both transfers cut between READY and the lite edge after it, COMPLETE reading the record that
        the cut read left in the FIFO, and ``QUEUE_STATUS`` reading no descriptor queued after the cut
        push
+   * - ``pushed_before_read``
+     - ``abort_dependent``
+     - a move aborts at line 3 of its first pass with nothing queued, and once IRQ_STATUS[0] shows its
+       record in the FIFO, with no descriptor queued and no slot counted in use, a move that overlaps it
+       is pushed before COMPLETE is read: the page moved back to the frame it never left, or another page
+       moved into that frame. Each is skipped with its own record, and no line is read or written for it.
+       In the first form COMPLETE is read once right after that push, while the move back may still be
+       queued, and a second move back pushed after that read is skipped behind the first. The records
+       come in push order, both pages keep their frames and data and ``PAGES_ABORTED`` counts every skip.
+       Once every record has been read, the aborted move and the overlapping move are pushed again and
+       both are remapped with their pages' contents. The skip checks of these moves report under this
+       name
    * - ``short_final_rate``
      - ``short_final_rate``
      - at least one final copy of no line, one of one line and one of two lines in the measuring window,
        which ends with the last answer of ``QUEUE_STATUS`` with every slot in use
+   * - ``short_round_rate``
+     - ``short_round_rate``
+     - at least one re-copy round of one line, one final copy of one line and one of two lines in the
+       measuring window, taken as in ``short_final_rate``
+   * - ``short_round_fast``
+     - ``short_round_fast``
+     - at least one final copy of one line and one of two lines in the measuring window
    * - ``writes_kept``
      - every test
      - after the host stops and every write has committed, each page's frame holds the host's last
@@ -672,12 +712,15 @@
   hold that took SETTLE at 0 as 0 came out 7 cycles short (``regs_floor_below.sed`` under Fault knobs).
 * ``long_latency`` measures from the first read of the first page that took over a freed slot, which
   leaves out the first passes of the initial fill, to the last answer of ``QUEUE_STATUS`` with every
-  slot in use. ``short_final_rate`` takes the same window.
-* A descriptor pushed after an earlier related one aborted, once that page has nothing in flight and a
-  settle interval has passed, may be pushed before or after the abort's record entered the FIFO, so it
-  may run or be skipped. Once the record has been read it must run. The same holds behind a skipped
-  descriptor whose record has not been read. ``abort_dependent`` pushes its descriptors with CTRL[0]
-  clear and its retry after reading every record, so neither case arises there.
+  slot in use. ``short_final_rate``, ``short_round_rate`` and ``short_round_fast`` take the same window.
+* The rounds of a page are taken from its reads. A round starts with a read that finds nothing of the
+  page in flight and comes a settle interval or more after the page's read before, since a round waits
+  for the round before to complete and then for its barrier. A round that another page's final copies
+  took over for longer than a settle interval, with all of its lines answered, would be counted as two.
+  The counts only decide whether the window holds short copies, never the rate.
+* A push and a read of COMPLETE never overlap at the AXI4-Lite port, so whether a record was read before
+  a push is known. A record whose read answer an AXI4-Lite reset cuts counts as read. No test takes a
+  read of COMPLETE that such a reset then cuts, so that case is not run.
 * A final copy is a page's last round when the remap is offered within a settle interval of that round's
   last response. A remap offered later than that followed a hold with no line to copy, since the hold's
   settle step lies between them. In the run of ``+test=short_final_rate`` on the floor steps' RTL, the
diff -ruN a/tb/pme_model_pkg.sv b/tb/pme_model_pkg.sv
--- a/tb/pme_model_pkg.sv	2026-12-22 13:58:18.065892804 +0000
+++ b/tb/pme_model_pkg.sv	2026-12-22 13:58:18.071459847 +0000
@@ -92,7 +92,7 @@
     bit [31:0] record_value;
     int record_number;
     bit skip_expected;
-    bit skip_uncertain;
+    string skip_check;
     pme_migration skip_cause;
     pme_migration skip_on [$];
     bit waited_for_room;
@@ -154,7 +154,7 @@
       record_value = 0;
       record_number = 0;
       skip_expected = 0;
-      skip_uncertain = 0;
+      skip_check = "skipped";
       skip_cause = null;
       waited_for_room = 0;
       held = 0;
@@ -206,8 +206,8 @@
       string reason;
       reason = $sformatf("%s, pushed before it on the same page or frame, ", skip_cause.name());
       if (skip_cause.skip_expected)
-        return {reason, "was skipped"};
-      return {reason, "aborted"};
+        return {reason, "was skipped with its record unread at the push"};
+      return {reason, "aborted with its record unread at the push"};
     endfunction
 
     // Queued, and known to end in a skip record of its own
@@ -386,10 +386,11 @@
         skip_sources(migration);
     endfunction
 
-    // Earlier related descriptors that decide, at its push, whether a descriptor will be skipped. One that
-    // has not ended yet skips it if it aborts or is skipped itself. One that ended so, with its record
-    // certainly not yet in the FIFO, skips it at once. Where the record may have entered, either outcome
-    // is allowed.
+    // Earlier related descriptors that decide, at its push, whether a descriptor will be skipped. Pushes and
+    // reads of COMPLETE are taken one at a time, so an earlier record was read before the push exactly when
+    // the bench holds it here. One that aborted or was skipped with its record unread skips it at once. One
+    // that has not ended skips it if it aborts or is skipped, since its record cannot have been read yet.
+    // Records lost to a core reset free their slots with the reset.
     function void skip_sources(pme_migration migration);
       pme_migration earlier;
       for (int i = 0; i < migration.push_index; i++) begin
@@ -398,18 +399,14 @@
           continue;
         case (earlier.state)
           PUSHING, QUEUED, ACTIVE: begin
-            if (earlier.skip_expected || earlier.skip_uncertain)
-              migration.skip_uncertain = 1;
+            if (earlier.skip_expected)
+              skip_due(migration, earlier);
             else
               migration.skip_on.push_back(earlier);
           end
           ABORTED: begin
-            if (earlier.recorded)
-              continue;
-            if (earlier.busy() || cycle < earlier.quiet_at + settings.settle_since(earlier.quiet_at))
+            if (!earlier.recorded && earlier.record_expected)
               skip_due(migration, earlier);
-            else
-              migration.skip_uncertain = 1;
           end
           default: begin
           end
@@ -423,12 +420,11 @@
         return;
       migration.skip_cause = cause;
       if (migration.state != PUSHING && migration.state != QUEUED) begin
-        fail_check("skipped", $sformatf("%s started at cycle %0d, yet %s before its record", migration.name(),
-                                        migration.first_read_at, migration.skip_reason()));
+        fail_check(migration.skip_check, $sformatf("%s started at cycle %0d, yet %s", migration.name(),
+                                                   migration.first_read_at, migration.skip_reason()));
         return;
       end
       migration.skip_expected = 1;
-      migration.skip_uncertain = 0;
       migration.record_expected = 1;
       skips++;
       aborted_since_reset++;
@@ -668,9 +664,9 @@
           if (migration.forbidden_slot >= 0 && slot == migration.forbidden_slot)
             fail($sformatf("%s got slot %0d, which an aborted page still holds", migration.name(), slot));
           if (migration.skip_expected)
-            fail_check("skipped", $sformatf("%s: line %0d read at cycle %0d in slot %0d, yet %s before its record",
-                                            migration.name(), line, presented, slot, migration.skip_reason()));
-          migration.skip_uncertain = 0;
+            fail_check(migration.skip_check, $sformatf("%s: line %0d read at cycle %0d in slot %0d, yet %s",
+                                                       migration.name(), line, presented, slot,
+                                                       migration.skip_reason()));
           slot_owner[slot] = migration;
           migration.slot = slot;
           migration.state = ACTIVE;
@@ -880,8 +876,8 @@
       end
       migration.offered_at = cycle;
       if (migration.skip_expected)
-        fail_check("skipped", $sformatf("%s: remap offered at cycle %0d, yet %s before its record",
-                                        migration.name(), cycle, migration.skip_reason()));
+        fail_check(migration.skip_check, $sformatf("%s: remap offered at cycle %0d, yet %s", migration.name(),
+                                                   cycle, migration.skip_reason()));
       if (data[35:0] != migration.destination)
         fail($sformatf("%s: remap names frame %09h, destination is %09h", migration.name(), data[35:0],
                        migration.destination));
@@ -966,18 +962,6 @@
           found = migrations[i];
           break;
         end
-
-      // A descriptor whose skip could not be told at its push may show one
-      if (found == null && value[30] && value[29:28] == 2'b00)
-        foreach (pushed[i])
-          if (pushed[i].page.tag == value[27:0] && pushed[i].skip_uncertain && pushed[i].state == QUEUED) begin
-            found = pushed[i];
-            found.skip_expected = 1;
-            found.skip_uncertain = 0;
-            skips++;
-            aborted_since_reset++;
-            break;
-          end
       if (found == null) begin
         fail($sformatf("completion record %08h names no finished page", value));
         return;
@@ -988,8 +972,8 @@
       found.record_number = records;
       if (found.skip_pending()) begin
         if (!value[30] || value[29:28] != 2'b00)
-          fail_check("skipped", $sformatf("%s: record %08h, a skipped descriptor's record is aborted with code 00",
-                                          found.name(), value));
+          fail_check(found.skip_check, $sformatf("%s: record %08h, a skipped descriptor's record is aborted with code 00",
+                                                 found.name(), value));
         found.state = SKIPPED;
         forget_source(found);
         return;
diff -ruN a/tb/pme_sequences.sv b/tb/pme_sequences.sv
--- a/tb/pme_sequences.sv	2026-12-22 13:58:18.067950764 +0000
+++ b/tb/pme_sequences.sv	2026-12-22 13:58:18.073064557 +0000
@@ -49,6 +49,11 @@
   localparam int FLOOR_COMMIT = 100;
   localparam int COST_PAGES = 8;
 
+  // Pages pushed in short_round_rate and short_round_fast, with the queue kept near full while every slot
+  // is busy. The second gets more because its short copies are fewer for each page.
+  localparam int SHORT_ROUND_PAGES = 256;
+  localparam int SHORT_FAST_PAGES = 320;
+
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
   localparam bit [1:0] DECERR = 2'b11;
@@ -1146,6 +1151,10 @@
     while (first.busy())
       cycles(8);
     cycles(64);
+
+    // The slot frees only once the record has been read with nothing queued
+    while (!first.recorded)
+      cycles(8);
     reuse = new_page();
     reuse.expected_slot = first.slot;
     push_expect(reuse);
@@ -1209,11 +1218,11 @@
   endfunction
 
   // Every slot in turn aborted by a write error whose response comes on the same edge as another page's
-  // read error beat, with another code. Eight unread records keep the aborted pages in their slots, so
-  // the pages take slots 0, 1, 2 and so on. Pass 0 puts the write errors in the even slots, pass 1 in
-  // the odd ones, and every record must give its own page's code.
+  // read error beat, with another code. An aborted page keeps its slot until its record is read, so with
+  // no record read the pages take slots 0, 1, 2 and so on, and from the ninth abort on the records also
+  // wait for room in the FIFO. Pass 0 puts the write errors in the even slots, pass 1 in the odd ones,
+  // and every record must give its own page's code.
   task automatic scenario_paired_errors(int pass);
-    pme_migration fillers [$];
     pme_migration pages [$];
     pme_migration write_page;
     pme_migration read_page;
@@ -1228,14 +1237,6 @@
     wait_quiet(20000);
     drain_records(4000);
     polling_off();
-    for (int index = 0; index < 8; index++)
-      fillers.push_back(erring_page(0, SLVERR));
-    push_all(fillers);
-    foreach (fillers[i])
-      wait_state(fillers[i], ABORTED, 4000);
-    while (model.records_missing() > 0 && fillers[7].busy())
-      @(posedge clk);
-    cycles(200);
 
     pairs_before = fabric.pairs_sent;
     pairs = 0;
@@ -1254,7 +1255,7 @@
       wait_started(write_page, 2000);
       pairs++;
 
-      // the last slot's partner takes the slot that one popped record frees
+      // the last slot's partner takes the slot that one read record frees
       read_page = erring_page(0, DECERR);
       if (slot + 1 < slot_count) begin
         read_page.expected_slot = slot + 1;
@@ -2027,9 +2028,13 @@
     pme_injection injection;
     bit [31:0] data;
     bit created;
+    bit moved_in;
     string name;
     name = "abort_dependent";
     scenario_expect(name);
+
+    // A move that runs where it should be skipped fails many checks, and each form should still be seen
+    failure_limit = 100;
     settings.read_latency_min = 4;
     settings.read_latency_max = 20;
     settings.write_latency_min = 4;
@@ -2105,12 +2110,158 @@
     if (created)
       scenario_done(name);
 
+    scenario_pushed_before_read(0, created);
+    scenario_pushed_before_read(1, moved_in);
+    if (created && moved_in)
+      scenario_done("pushed_before_read");
     scenario_kept_deep();
     scenario_source_shared();
     scenario_every_slot_kept();
     finish_run(20000);
   endtask
 
+  // Wait for a record to show in IRQ_STATUS[0], which does not pop it
+  task automatic wait_record_pending(string name, pme_migration migration, int limit);
+    bit [31:0] data;
+    int waited;
+    waited = 0;
+    data = 0;
+    while (!data[0] && waited < limit) begin
+      read_register(IRQ_STATUS, data);
+      waited += 16;
+    end
+    if (!data[0])
+      fail_check(name, $sformatf("no record pending %0d cycles after %s aborted at cycle %0d", waited,
+                                 migration.name(), migration.abort_at));
+  endtask
+
+  // A move aborts in its first pass with nothing queued behind it, and its record enters the FIFO. Before
+  // software reads COMPLETE it pushes a move that overlaps the aborted one: the page moved back to the
+  // frame it never left, or another page moved into that frame. The slot of the aborted page stays taken
+  // until its record has been read, so the move is skipped and both pages keep their frames and data. A
+  // move back pushed after the first record alone was read is skipped behind the skipped one. That read
+  // comes right after the first move back is pushed, which may still be queued then. Once every record
+  // has been read, the aborted move and the overlapping move are pushed again and both run.
+  task automatic scenario_pushed_before_read(bit other_page, output bit created);
+    pme_migration aborting;
+    pme_migration overlapping;
+    pme_migration behind;
+    pme_migration retry;
+    pme_migration again;
+    pme_page target;
+    pme_injection injection;
+    bit [31:0] data;
+    string form;
+    string name;
+    name = "pushed_before_read";
+    form = other_page ? "page moved into the aborted source" : "page moved back";
+    if (!other_page)
+      scenario_expect(name);
+    wait_quiet(8000);
+    drain_records(4000);
+    polling_off();
+    configure(16, 65, 0);
+    write_register(CTRL, 1);
+    foreach (snoop[i])
+      snoop[i].rate_percent = 0;
+
+    aborting = quiet_page();
+    injection = new(aborting.page.tag, 0, 4, 0, SLVERR, 0);
+    fabric.inject(injection);
+    if (other_page) begin
+      target = fresh_page();
+      target.heat = 0;
+      overlapping = model.add_move(target, target.frame, aborting.source);
+    end else begin
+      overlapping = model.add_move(aborting.page, aborting.destination, aborting.source);
+    end
+    overlapping.skip_check = name;
+    push_expect(aborting);
+    wait_state(aborting, ABORTED, 4000);
+    wait_record_pending(name, aborting, 4000);
+    read_register(QUEUE_STATUS, data);
+    $display("CHECK %s: %s, %s aborted at cycle %0d, record pending at cycle %0d, QUEUE_STATUS %08h", name, form,
+             aborting.name(), aborting.abort_at, cycle, data);
+    created = 1;
+    if (data[7:0] != 0 || data[31:24] != 0) begin
+      fail_check(name, $sformatf("QUEUE_STATUS reads %08h with the aborted page's record in the FIFO, expected no descriptor queued and no slot in use",
+                                 data));
+      created = 0;
+    end
+
+    // the overlapping move before any record is read
+    push_expect(overlapping);
+    behind = null;
+    if (!other_page) begin
+      read_register(COMPLETE, data);
+      model.record(data);
+      read_register(QUEUE_STATUS, data);
+      $display("CHECK %s: %s, first record read at cycle %0d with %0d descriptors queued", name, form, cycle,
+               data[7:0]);
+
+      // The move back leaves the queue first, so that a read of a move back that runs names its own page
+      while (!data[17])
+        read_register(QUEUE_STATUS, data);
+      cycles(100);
+      behind = model.add_move(aborting.page, aborting.destination, aborting.source);
+      behind.skip_check = name;
+      push_expect(behind);
+    end
+    cycles(400);
+    polling = 1;
+    drain_records(4000);
+    polling_off();
+
+    created &= aborted_as_planned(name, aborting);
+    created &= skipped_as_planned(name, overlapping);
+    if (behind != null)
+      created &= skipped_as_planned(name, behind);
+    if (overlapping.record_number <= aborting.record_number
+        || (behind != null && behind.record_number <= overlapping.record_number)) begin
+      fail_check(name, $sformatf("%s: records %0d (aborted), %0d (skipped), %0d (skipped behind it) out of push order",
+                                 form, aborting.record_number, overlapping.record_number,
+                                 (behind != null) ? behind.record_number : 0));
+      created = 0;
+    end
+    if (aborting.page.frame != aborting.source || (other_page && overlapping.page.frame != overlapping.source)) begin
+      fail_check(name, $sformatf("%s: page %07h in frame %09h, page %07h in frame %09h, expected both in their sources",
+                                 form, aborting.page.tag, aborting.page.frame, overlapping.page.tag,
+                                 overlapping.page.frame));
+      created = 0;
+    end
+    if (frame_wrong(name, aborting.page) > 0 || left_wrong(name, aborting) > 0)
+      created = 0;
+    if (other_page && frame_wrong(name, overlapping.page) > 0)
+      created = 0;
+    read_register(PAGES_ABORTED, data);
+    if (data != model.aborted_since_reset) begin
+      fail_check(name, $sformatf("PAGES_ABORTED reads %0d, the model counts %0d", data, model.aborted_since_reset));
+      created = 0;
+    end
+
+    // both moves pushed again once every record has been read
+    retry = model.add_move(aborting.page, aborting.source, aborting.destination);
+    again = model.add_move(overlapping.page, overlapping.source, overlapping.destination);
+    polling = 1;
+    push_expect(retry);
+    push_expect(again);
+    wait_quiet(8000);
+    drain_records(4000);
+    $display("CHECK %s: %s, %s pushed at cycle %0d, record %08h; %s pushed at cycle %0d, record %08h", name, form,
+             retry.name(), retry.push_taken_at, retry.record_value, again.name(), again.push_taken_at,
+             again.record_value);
+    if (retry.state != DONE || again.state != DONE || retry.record_value != {1'b1, 1'b0, OKAY, retry.page.tag}
+        || again.record_value != {1'b1, 1'b0, OKAY, again.page.tag} || again.page.frame != again.destination) begin
+      fail_check(name, $sformatf("%s: %s ended %s and %s ended %s, both pushed after every record was read", form,
+                                 retry.name(), retry.state.name(), again.name(), again.state.name()));
+      created = 0;
+    end
+    if (frame_wrong(name, retry.page) > 0 || (other_page && frame_wrong(name, again.page) > 0))
+      created = 0;
+    foreach (snoop[i])
+      snoop[i].rate_percent = 100;
+  endtask
+
   // A move aborts while the queue head waits for a busy page. The head overlaps both, so it waits for the
   // busy page and is skipped after that page's record. Two unrelated pages behind the head run, and a
   // descriptor three places behind the head on the aborted frame is skipped when it gets there, because it
@@ -3234,6 +3385,169 @@
     finish_run(20000);
   endtask
 
+  // Short re-copy rounds and final copies at full rate
+
+  // Rounds of a page as the ports show them, in order, with the cycle of each round's first read. A round
+  // starts with a read that finds nothing of its page in flight, SETTLE cycles or more after the page's
+  // read before, since a round waits for the one before to complete and then for its barrier. The first
+  // round is the first pass.
+  function automatic void page_rounds(pme_migration migration, output longint unsigned starts [$],
+                                      output int sizes [$]);
+    longint unsigned previous;
+    int start;
+    starts.delete();
+    sizes.delete();
+    start = 0;
+    previous = 0;
+    foreach (migration.read_times[i]) begin
+      if (starts.size() == 0
+          || (migration.read_times[i] >= previous + settings.settle_effective()
+              && start < migration.round_starts.size() && migration.round_starts[start] <= migration.read_times[i])) begin
+        starts.push_back(migration.read_times[i]);
+        sizes.push_back(0);
+      end
+      while (start < migration.round_starts.size() && migration.round_starts[start] <= migration.read_times[i])
+        start++;
+      sizes[sizes.size() - 1]++;
+      previous = migration.read_times[i];
+    end
+  endfunction
+
+  // Every slot busy with pages that the host writes on a few lines while they are in slots, so that their
+  // re-copy rounds and final copies are short. The copy rate is measured from the first read of the first
+  // page that took over a freed slot to the last answer of QUEUE_STATUS with every slot in use. The window
+  // must hold re-copy rounds of one line where THRESHOLD lets them happen, and final copies of one and two
+  // lines.
+  task automatic short_round_measure(string name, int threshold, int lines_written, int latency_min,
+                                     int latency_max, int page_total);
+    pme_migration pages [$];
+    bit [31:0] data;
+    longint unsigned window_start;
+    longint unsigned window_end;
+    longint unsigned starts [$];
+    int sizes [$];
+    int recopies [3];
+    int finals [3];
+    int last;
+    longint unsigned short_at [$];
+    string short_kind [$];
+    longint unsigned previous;
+    string near;
+    int shown;
+    scenario_expect(name);
+    watchdog_cycles = 400000;
+    settings.read_latency_min = latency_min;
+    settings.read_latency_max = latency_max;
+    settings.write_latency_min = latency_min;
+    settings.write_latency_max = latency_max;
+    settings.remap_ready_percent = 50;
+    settings.hold_limit = 6000;
+    configure(64, threshold, 4);
+    foreach (snoop[i]) begin
+      snoop[i].rate_percent = 50;
+      snoop[i].migrating_percent = 80;
+      snoop[i].target_lines = lines_written;
+    end
+    targeting = 1;
+    targets_live = 1;
+    polling = 1;
+    slot_watch = 1;
+    for (int index = 0; index < page_total; index++)
+      pages.push_back(new_page());
+    write_register(CTRL, 1);
+    for (int index = 0; index < QUEUE_DEPTH; index++)
+      push_expect(pages[index]);
+
+    // the queue topped up while it has room, so that every slot stays busy
+    for (int index = QUEUE_DEPTH; index < page_total; index++) begin
+      read_register(QUEUE_STATUS, data);
+      while (data[7:0] > QUEUE_DEPTH - 8) begin
+        cycles(64);
+        read_register(QUEUE_STATUS, data);
+      end
+      push_expect(pages[index]);
+    end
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
+
+    // re-copy rounds and final copies of up to two lines that started in the window
+    recopies = '{0, 0, 0};
+    finals = '{0, 0, 0};
+    foreach (pages[i]) begin
+      if (pages[i].state != DONE)
+        continue;
+      page_rounds(pages[i], starts, sizes);
+      last = starts.size() - 1;
+      for (int round = 1; round < starts.size(); round++)
+        if (starts[round] >= window_start && starts[round] <= window_end && sizes[round] <= 2) begin
+          short_at.push_back(starts[round]);
+          if (round < last || pages[i].offered_at >= pages[i].quiet_at + settings.settle_effective()) begin
+            recopies[sizes[round]]++;
+            short_kind.push_back($sformatf("re-copy round of %s with %0d line%s", pages[i].name(), sizes[round],
+                                          (sizes[round] == 1) ? "" : "s"));
+          end else begin
+            finals[sizes[round]]++;
+            short_kind.push_back($sformatf("final copy of %s with %0d line%s", pages[i].name(), sizes[round],
+                                          (sizes[round] == 1) ? "" : "s"));
+          end
+        end
+    end
+    $display("CHECK %s: THRESHOLD %0d, in the window %0d re-copy rounds of one line and %0d of two, %0d final copies of one line and %0d of two",
+             name, threshold, recopies[1], recopies[2], finals[1], finals[2]);
+    if (threshold < 2 && recopies[1] == 0)
+      fail_check(name, "no re-copy round of one line in the measuring window");
+    if (finals[1] == 0)
+      fail_check(name, "no final copy of one line in the measuring window");
+    if (finals[2] == 0)
+      fail_check(name, "no final copy of two lines in the measuring window");
+    copy_rate(window_start, window_end);
+
+    // the first gaps, each with the short copies that started within 40 cycles of it
+    shown = 0;
+    previous = 0;
+    foreach (fabric.read_times[i]) begin
+      if (fabric.read_times[i] < window_start || fabric.read_times[i] > window_end)
+        continue;
+      if (previous != 0 && fabric.read_times[i] - previous > 4 && shown < 8) begin
+        shown++;
+        near = "";
+        foreach (short_at[j])
+          if (short_at[j] + 40 >= previous && short_at[j] <= fabric.read_times[i] + 40)
+            near = {near, $sformatf(", %s at cycle %0d", short_kind[j], short_at[j])};
+        $display("CHECK %s: read at cycle %0d, %0d cycles after the one before%s", name, fabric.read_times[i],
+                 fabric.read_times[i] - previous, near);
+      end
+      previous = fabric.read_times[i];
+    end
+    if ((threshold >= 2 || recopies[1] > 0) && finals[1] > 0 && finals[2] > 0)
+      scenario_done(name);
+    finish_run(20000);
+  endtask
+
+  // One-line re-copy rounds under THRESHOLD 1, with host writes on 16 lines of each page and responses
+  // 40 to 200 cycles late
+  task automatic test_short_round_rate();
+    short_round_measure("short_round_rate", 1, 16, 40, 200, SHORT_ROUND_PAGES);
+  endtask
+
+  // Final copies of one and two lines under THRESHOLD 2, with host writes on 4 lines of each page and
+  // responses 10 to 40 cycles late
+  task automatic test_short_round_fast();
+    short_round_measure("short_round_fast", 2, 4, 10, 40, SHORT_FAST_PAGES);
+  endtask
+
   // background: completion records, snoop targets and the watchdog
 
   // First and last answer of QUEUE_STATUS with every slot in use
@@ -3321,15 +3635,17 @@
       "abort_dependent": test_abort_dependent();
       "lite_unhandshaken": test_lite_unhandshaken();
       "short_final_rate": test_short_final_rate();
+      "short_round_rate": test_short_round_rate();
+      "short_round_fast": test_short_round_fast();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
   function automatic bit known_test(string name);
-    string names [18];
+    string names [20];
     names = '{"workload", "late_commit", "interleave", "converge", "errors", "resets", "registers", "backpressure",
               "long_latency", "dependent", "settle_floor", "floor_write", "floor_steps", "floor_cost", "lite_reset",
-              "abort_dependent", "lite_unhandshaken", "short_final_rate"};
+              "abort_dependent", "lite_unhandshaken", "short_final_rate", "short_round_rate", "short_round_fast"};
     foreach (names[i])
       if (names[i] == name)
         return 1;
