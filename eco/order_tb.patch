diff -ruN a/tb/README.rst tbnew/tb/README.rst
--- a/tb/README.rst	2026-12-23 01:01:34.438463954 +0000
+++ tbnew/tb/README.rst	2026-12-23 01:32:20.858347382 +0000
@@ -376,6 +376,12 @@
        each page's lines copied as planned, the time from the last read to the remap offer,
        ``FIGURE cycles_per_line`` (four decimals) at most 4.0, unrounded, while every slot is busy, with
        quiet pages in the window
+   * - ``round_order``
+     - SETTLE of 400, THRESHOLD of 65 and ROUND_LIMIT of 0, no host writes, and the fabric answering in
+       4 to 40 cycles with every READY high. First 14 pages pushed with CTRL[0] clear, which is then set,
+       then 120 pages pushed with the engine on and the queue topped up to 24 descriptors
+     - none
+     - every first pass started after those of the pages pushed ahead of it, every page remapped
 
 SETTLE in the checks is the settle interval in use, the larger of SETTLE and the floor that SETTLE_MIN
 reads. Every test also checks that no round of a page starts while a read or write of its round before
@@ -590,6 +596,17 @@
        at least SLOTS + 4 cycles apart, so the page with N pages ahead of it is read no sooner than
        N × (SLOTS + 4) + SETTLE cycles after that cycle. With the aborted page above the waiting pages
        and then below them, every slot waits through a read of another slot's record
+   * - ``first_pass_order``
+     - ``round_order``
+     - pages that share one SETTLE go live in push order and so become ready for their first pass in push
+       order. With no host write every final copy has no line and takes no turn of the engine, so nothing
+       may go ahead of a waiting page, and every page must be first read after all pages pushed ahead of
+       it. SETTLE of 400 against first passes of 256 cycles keeps many pages waiting at once, while the
+       holds of the pages ahead start and end. The 14 pages are all queued before CTRL[0] is set.
+       Of the 120, 24 wait in the queue behind the full slots until the last push. A miss names the page
+       passed over, the first page pushed behind it that started earlier and how many did. Each batch
+       must have a page pushed before the remap offer of a page ahead of it and first read after that
+       offer, and the second must fill the queue to 24
    * - ``dependent_alone``
      - ``dependent``
      - a page is pushed with a quiet page behind it, and once the quiet page is remapped and more than
@@ -707,6 +724,8 @@
   before it goes unseen, which only makes ``recopy_written`` and ``settle_wait`` more lenient.
 * A page goes live after its push was taken, so the push's handshake stands in for going live in
   ``settle_wait``.
+* A first pass starts with the page's first read address. ARREADY stays high in ``round_order``, so
+  the engine presents that address in the cycle that the fabric takes it.
 * A page held at its remap handshake was held from SETTLE cycles before its final copy's first read at
   the latest. That read is the last one issued with nothing of the page in flight, when that round ended
   less than SETTLE cycles before the offer. Otherwise the final copy had no line, and the offer, which
diff -ruN a/tb/pme_sequences.sv tbnew/tb/pme_sequences.sv
--- a/tb/pme_sequences.sv	2026-12-23 01:01:34.439400742 +0000
+++ tbnew/tb/pme_sequences.sv	2026-12-23 03:18:59.356642815 +0000
@@ -4036,6 +4036,147 @@
     finish_run(20000);
   endtask
 
+  // Round order
+
+  // 1st, 2nd, 3rd, 4th and so on
+  function automatic string ordinal(int number);
+    if (number % 100 >= 11 && number % 100 <= 13)
+      return $sformatf("%0dth", number);
+    case (number % 10)
+      1: return $sformatf("%0dst", number);
+      2: return $sformatf("%0dnd", number);
+      3: return $sformatf("%0drd", number);
+      default: return $sformatf("%0dth", number);
+    endcase
+  endfunction
+
+  // The pages of a batch share one SETTLE and go live in push order, so each one is ready for its first
+  // pass after every page pushed ahead of it. No host write reaches them, so their final copies have no
+  // line and take no turn of the engine, and no page may start its first pass ahead of an earlier one.
+  // Returns the number of pages passed over.
+  function automatic int first_passes_in_order(string name, pme_migration pages [$]);
+    int first_behind;
+    int behind;
+    int passed;
+    passed = 0;
+    foreach (pages[i]) begin
+      first_behind = -1;
+      behind = 0;
+      for (int j = i + 1; j < pages.size(); j++)
+        if (pages[j].first_read_at != 0 && pages[j].first_read_at < pages[i].first_read_at) begin
+          behind++;
+          if (first_behind < 0)
+            first_behind = j;
+        end
+      if (behind == 0)
+        continue;
+      passed++;
+      if (passed <= 4)
+        fail_check(name, $sformatf("%s, pushed %s of %0d, starts its first pass at cycle %0d, after %s, pushed %s, at %0d, and after %0d pages pushed behind it in all",
+                                   pages[i].name(), ordinal(i + 1), pages.size(), pages[i].first_read_at,
+                                   pages[first_behind].name(), ordinal(first_behind + 1),
+                                   pages[first_behind].first_read_at, behind));
+    end
+    if (passed > 4)
+      fail_check(name, $sformatf("%0d of %0d pages in all start their first passes after pages pushed behind them",
+                                 passed, pages.size()));
+    return passed;
+  endfunction
+
+  // A batch of quiet pages. With queued at 0 the batch is pushed with CTRL[0] clear, which is then set.
+  // Otherwise the engine is on and the queue is topped up to that many descriptors, which it must reach.
+  // The scenario also needs a page pushed before the remap offer of a page ahead of it and first read after
+  // that offer, so that a final copy came while it waited.
+  task automatic round_order_batch(string name, int total, int queued, output bit created);
+    pme_migration pages [$];
+    pme_lite_request enable;
+    bit [31:0] data;
+    longint unsigned earliest;
+    longint unsigned latest;
+    longint unsigned fed_from;
+    int waited_through;
+    bit remapped;
+    string how;
+    string order;
+    for (int index = 0; index < total; index++)
+      pages.push_back(quiet_page());
+
+    // pushed
+    fed_from = 0;
+    if (queued == 0) begin
+      write_register(CTRL, 0);
+      push_all(pages);
+      enable = lite.write(CTRL, 1);
+      while (!enable.done)
+        @(posedge clk);
+      how = $sformatf("pushed with CTRL[0] clear, which was set at cycle %0d", enable.accepted_at);
+    end else begin
+      write_register(CTRL, 1);
+      foreach (pages[index]) begin
+        read_register(QUEUE_STATUS, data);
+        while (data[7:0] >= queued) begin
+          if (fed_from == 0)
+            fed_from = cycle;
+          cycles(64);
+          read_register(QUEUE_STATUS, data);
+        end
+        push_expect(pages[index]);
+      end
+      how = $sformatf("pushed with the engine on, %0d queued from cycle %0d to the last push at %0d", queued, fed_from,
+                      pages[$].push_taken_at);
+    end
+    wait_remapped(name, pages, total * 400 + 8000, remapped);
+
+    // order of the first passes
+    void'(first_passes_in_order(name, pages));
+    earliest = pages[0].first_read_at;
+    latest = pages[0].first_read_at;
+    order = "";
+    if (total <= 16)
+      order = ", in push order at";
+    waited_through = 0;
+    foreach (pages[i]) begin
+      if (pages[i].first_read_at < earliest)
+        earliest = pages[i].first_read_at;
+      if (pages[i].first_read_at > latest)
+        latest = pages[i].first_read_at;
+      if (total <= 16)
+        order = {order, $sformatf(" %0d", pages[i].first_read_at)};
+      for (int k = 0; k < i; k++)
+        if (pages[k].offered_at > pages[i].push_taken_at && pages[k].offered_at < pages[i].first_read_at) begin
+          waited_through++;
+          break;
+        end
+    end
+    $display("CHECK %s: %0d pages %s, first passes from cycle %0d to %0d, %0d of them after the remap offer of a page pushed ahead%s",
+             name, total, how, earliest, latest, waited_through, order);
+    created = remapped && waited_through > 0 && (queued == 0 || fed_from != 0);
+  endtask
+
+  // First passes in push order while final copies come and go, for 14 pages pushed with CTRL[0] clear, then
+  // for 120 pages pushed with the queue kept at 24
+  task automatic test_round_order();
+    string name;
+    bit created;
+    bit batch_created;
+    name = "first_pass_order";
+    scenario_expect(name);
+    settings.read_latency_min = 4;
+    settings.read_latency_max = 40;
+    settings.write_latency_min = 4;
+    settings.write_latency_max = 40;
+    foreach (snoop[i])
+      snoop[i].rate_percent = 0;
+    polling = 1;
+    configure(400, 65, 0);
+    round_order_batch(name, 14, 0, created);
+    round_order_batch(name, 120, 24, batch_created);
+    created &= batch_created;
+    if (created)
+      scenario_done(name);
+    finish_run(20000);
+  endtask
+
   // background: completion records, snoop targets and the watchdog
 
   // First and last answer of QUEUE_STATUS with every slot in use
@@ -4127,16 +4268,17 @@
       "short_round_rate": test_short_round_rate();
       "short_round_fast": test_short_round_fast();
       "threshold_zero": test_threshold_zero();
+      "round_order": test_round_order();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
   function automatic bit known_test(string name);
-    string names [22];
+    string names [23];
     names = '{"workload", "late_commit", "interleave", "converge", "errors", "resets", "registers", "backpressure",
               "long_latency", "dependent", "settle_floor", "floor_write", "floor_steps", "floor_cost", "lite_reset",
               "abort_dependent", "lite_unhandshaken", "short_final_rate", "short_round_rate", "short_round_fast",
-              "threshold_zero", "abort_read_slots"};
+              "threshold_zero", "abort_read_slots", "round_order"};
     foreach (names[i])
       if (names[i] == name)
         return 1;
