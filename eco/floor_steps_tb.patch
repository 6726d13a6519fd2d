diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -168,8 +168,8 @@
      - ``resets``, then ``lite_reset``
    * - ``+test=resets +seed=2``
      - ``resets`` with other random choices
-   * - ``+test=registers,settle_floor,floor_write``
-     - ``registers``, then ``settle_floor``, then ``floor_write``
+   * - ``+test=registers,settle_floor,floor_write,floor_steps``
+     - ``registers``, then ``settle_floor``, then ``floor_write``, then ``floor_steps``
    * - ``+test=backpressure``
      - ``backpressure``
    * - ``+test=long_latency``
@@ -258,12 +258,27 @@
        SETTLE cycles after going live and after the first pass, destination contents at every remap, no
        host write lost
    * - ``floor_write``
-     - writes of SETTLE_MIN with every strobe case and values around both steps, SETTLE at 64 and at 600
+     - writes of SETTLE_MIN with every strobe case and values around 8 and 512, SETTLE at 64 and at 600
        under the raised floor, the floor and SETTLE written 0, floor writes in a round barrier, in a
        first pass's wait and in a hold, with the fabric answering in 2 to 6 cycles
      - none
      - the floor read back, each wait measured at the ports against the interval in use, destination
        contents at every remap with host writes committed just inside the interval
+   * - ``floor_steps``
+     - writes of SETTLE_MIN at and around every step of 64 and at both ends of the range, writes with
+       one low strobe or none under floors of 192 and 320, both resets alone with transfers waiting
+       at the core reset's release, SETTLE at 0 under a floor written 100 with every host write
+       committed 100 cycles late, then under the floors of 9 and 0, with the fabric answering in 2 to 6
+       cycles
+     - none
+     - the floor read back, each wait measured at the ports against the interval in use, destination
+       contents at every remap, no host write lost
+   * - ``floor_cost``
+     - not one of the runs: eight pages one at a time with the floor written 100 and every host write
+       committed 100 cycles late, each with a first pass, a re-copy round of 8 lines and a final copy of
+       3, and the workload test's fabric
+     - none
+     - ``FIGURE floor_cost`` with the floor read back and the mean migration time and hold per page
    * - ``lite_reset``
      - a read of ID or a write of DESC_TAG, then ``lite_rst_n`` pulsed alone 0 to 12 core cycles after
        its handshake, for five lite edges and for three (the shortest pulse allowed), and four reads of
@@ -278,6 +293,18 @@
 first-pass time, the hold length and the snoop rate during holds. The long-latency test prints its own
 ``FIGURE cycles_per_line`` and the most pages it saw held at once.
 
+``floor_cost`` measures what the floor of release 1.3 costs a page against the steps of release 2.1, so
+``make steps-floor-cost`` runs it on both RTLs. The bench takes the floor as 128 in both runs, which on
+release 1.3's RTL makes its checks of the settle interval lenient, never stricter. A page's migration
+time runs from its push's handshake to its remap handshake, and its hold from the start of checked
+acceptance to the remap handshake. The run fails when a page is not copied as planned, since the figures
+would then not be those of the planned page. In the run of ``make steps-floor-cost`` on these sources a
+page took 2,668 cycles, 748 of them held, on release 1.3's RTL (floor 512), and 1,354 cycles, 358 held,
+on the floor steps' RTL (floor 128). Such a page waits four intervals (before its first pass, at its two
+round barriers and in its hold), and 384 cycles more in each would add 1,536 cycles. The difference is
+1,314 because the fabric's responses outlast some of the waits of 128. With the fabric answering in 2 to
+6 cycles instead, it was 1,535.
+
 Protocol model scenarios
 ------------------------
 
@@ -416,8 +443,9 @@
        page was remapped
    * - ``floor_register``
      - ``floor_write``
-     - SETTLE_MIN reads 8 after a core reset, 512 after a write above 8 and 8 after a write of 8 or less,
-       with bits 31:16 at zero, for 0, 1, 7, 8, 9, 400, 511, 512, 513, 1000 and 0xFFFF. A write takes
+     - SETTLE_MIN reads 8 after a core reset and after a write of 8 or less, the value written rounded
+       up to a multiple of 64 after a write of 9 to 512, and 512 after a larger one, with bits 31:16 at
+       zero, for 0, 1, 7, 8, 9, 400, 511, 512, 513, 1000 and 0xFFFF. A write takes
        effect only with WSTRB[1:0] both set, whatever WSTRB[3:2] and WDATA[31:16] hold, and every write
        answers OKAY. Address bits 1:0 are ignored, SETTLE reads back 0, 7, 100 and 511 under the raised
        floor, and an AXI4-Lite reset alone keeps the floor
@@ -438,6 +466,33 @@
        lasts 8; lowered during a ``START_SETTLE`` page's wait for its first pass, which keeps 512 while
        the next round waits 8; raised to 512 during a hold with SETTLE at 300, which keeps 300, and the
        next page's barrier and hold last 512
+   * - ``floor_step_values``
+     - ``floor_steps``
+     - SETTLE_MIN reads the multiple of 64 at or above the value written for 64k - 1, 64k and 64k + 1
+       with k from 1 to 8 (64 after 63 and 64, 128 after 65, and 512 after 513), 8 after 0 and 8, 64
+       after 9, and 512 after 512 and 0xFFFF. Each write follows a write of 0 or 0xFFFF, whichever gives
+       the other floor, so that a write that is not taken shows
+   * - ``floor_step_strobes``
+     - ``floor_steps``
+     - with the floor at 192, writes with WSTRB 0001, 0010, 1101, 1110, 1100 and 0000 leave it, each of
+       a value that would change it, and writes with WSTRB[1:0] both set take WDATA[15:0] alone, whatever
+       WSTRB[3:2] and WDATA[31:16] hold
+   * - ``floor_step_reset``
+     - ``floor_steps``
+     - a floor of 320 stays through an AXI4-Lite reset alone. A write of 100 and its read-back, presented
+       together while the core is in reset, read 128, and a read presented in the next core reset reads
+       8. With SETTLE at 0 after it, the round barrier and the hold of a hold page last 8, although the
+       step of 128 was written before the reset
+   * - ``floor_step_commit``
+     - ``floor_steps``
+     - the floor written 100 and SETTLE 0, with every host write committed 100 cycles late: the first
+       pass and the next round of a ``START_SETTLE`` page and the round barrier and hold of a hold page
+       each wait 128, within ``WAIT_SLACK``, then eight pages written on both ports lose no write
+   * - ``floor_step_zero``
+     - ``floor_steps``
+     - SETTLE at 0 and the floor written 9, then 0: the round barrier and hold of a hold page last 64,
+       then 8, with its writes committed one cycle inside each. The hold's delay past its interval
+       matches the first hold of the test within ``HOLD_JITTER``
    * - ``lite_reset_stale``
      - ``lite_reset``
      - after an AXI4-Lite reset that cut a transfer, the four reads that follow answer their own
@@ -545,11 +600,14 @@
   that comes later, for the slot scan, the count of a round's marks and the issue of the next read. The
   largest excess was 27 cycles in sign-off's run of ``+test=registers,settle_floor,floor_write`` and 25
   in the four-state run (``STAT waits``), so the bound still tells 8, 300, 512 and 600 apart.
+  ``floor_steps`` takes the same bound, and its largest excess was 23 cycles in both simulators' runs of
+  ``+test=registers,settle_floor,floor_write,floor_steps``, against waits of 8, 64 and 128.
 * A round barrier of 8 cycles ends with the round's last response, and the first pass and the hold come
   11 to 17 cycles after their intervals, so neither the port timing nor the destination contents show a
   wait of 8 against one of 0 directly. With the engine free, every hold lasts its interval and then one
-  fixed delay (11 cycles in both simulators' runs of ``+test=registers,settle_floor,floor_write``), so
-  ``floor_write`` checks each hold's delay against the first hold's within 4 cycles (``HOLD_JITTER``). A
+  fixed delay (11 cycles in both simulators' runs of ``+test=registers,settle_floor,floor_write``, and
+  in ``floor_steps`` too), so ``floor_write`` and ``floor_steps`` each check every hold's delay against
+  that of the first hold in the test, within 4 cycles (``HOLD_JITTER``). A
   hold that took SETTLE at 0 as 0 came out 7 cycles short (``regs_floor_below.sed`` under Fault knobs).
 * ``long_latency`` measures from the first read of the first page that took over a freed slot, which
   leaves out the first passes of the initial fill, to the last answer of ``QUEUE_STATUS`` with every
@@ -615,7 +673,7 @@
      - First message of its check
    * - ``regs_floor_fixed.sed``, the floor takes no write, as in release 1.2
      - ``check floor_register: SETTLE_MIN reads 00000008 after a write of 00000190 with WSTRB 1111,
-       expected 00000200``
+       expected 000001c0``
    * - ``regs_floor_strobes.sed``, the floor takes a write whatever WSTRB[1:0] hold
      - ``check floor_register: SETTLE_MIN reads 00000008 after a write of 00000000 with WSTRB 0001,
        expected 00000200``
@@ -635,6 +693,39 @@
 0xFFFF) and in each of the four ``floor_write`` checks. Its ``floor_zero`` fails only because the floor
 does not read 512 before it is written 0, since that block already waits 8 cycles with SETTLE at 0.
 
+The checks of ``floor_steps`` were each seen to fail on release 1.3's register block, whose floor has one
+bit, so it reads 512 after any write above 8 and waits 512 wherever SETTLE is lower. ``make
+steps-bench-new-checks`` runs the test on that RTL in the four-state simulator, looks for each check's
+message anywhere in the log and then runs the test on the floor steps' RTL, where it must pass. The
+first message of each check in that run was this:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Check
+     - First message on release 1.3's RTL
+   * - ``floor_step_values``
+     - ``check floor_step_values: SETTLE_MIN reads 00000200 after a write of 0000003f with WSTRB 1111,
+       expected 00000040``
+   * - ``floor_step_strobes``
+     - ``check floor_step_strobes: SETTLE_MIN reads 00000200 after a write of 00000082 with WSTRB 1111,
+       expected 000000c0``
+   * - ``floor_step_reset``
+     - ``check floor_step_reset: SETTLE_MIN reads 00000200 after a write of 0000012c with WSTRB 1111,
+       expected 00000140``
+   * - ``floor_step_commit``
+     - ``check floor_step_commit: SETTLE_MIN reads 00000200 after a write of 00000064 with WSTRB 1111,
+       expected 00000080``
+   * - ``floor_step_zero``
+     - ``check floor_step_zero: SETTLE_MIN reads 00000200 after a write of 00000009 with WSTRB 1111,
+       expected 00000040``
+
+Past the read-back, ``floor_step_commit`` and ``floor_step_zero`` fail on the waits themselves, and
+``make steps-bench-new-checks`` looks for these messages: the ``START_SETTLE`` page was first read 527
+cycles after it went live against an interval of 128, and under the floor written 9 the round barrier
+lasted 532 cycles and the hold 523 against an interval of 64.
+
 Surviving mutants
 -----------------
 
diff -ruN a/tb/pme_lite_pkg.sv b/tb/pme_lite_pkg.sv
--- a/tb/pme_lite_pkg.sv
+++ b/tb/pme_lite_pkg.sv
@@ -183,7 +183,7 @@
         settle_sure = 1;
         settings.settle_written(settle_shadow, floor_shadow, settle_sure && floor_sure, cycle);
       end else if (request.strobe[1:0] == 2'b11) begin
-        floor_shadow = (request.data[15:0] > SETTLE_FLOOR) ? SETTLE_RAISED : SETTLE_FLOOR;
+        floor_shadow = floor_written(request.data[15:0]);
         floor_sure = 1;
         settings.settle_written(settle_shadow, floor_shadow, settle_sure && floor_sure,
                                 cycle + FLOOR_WRITE_CYCLES);
diff -ruN a/tb/pme_sequences.sv b/tb/pme_sequences.sv
--- a/tb/pme_sequences.sv
+++ b/tb/pme_sequences.sv
@@ -44,6 +44,11 @@
   // SETTLE_MIN, so a hold of SETTLE_MIN is told from a shorter one only against the other holds.
   localparam int HOLD_JITTER = 4;
 
+  // Longest commit time of a host write in the fabric of floor_steps and floor_cost, which firmware writes
+  // to SETTLE_MIN, and the pages that floor_cost measures
+  localparam int FLOOR_COMMIT = 100;
+  localparam int COST_PAGES = 8;
+
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
   localparam bit [1:0] DECERR = 2'b11;
@@ -1987,7 +1992,7 @@
 
   // The floor in use after a write of WDATA[15:0] with both low strobes set
   function automatic int floor_after(bit [31:0] data);
-    return (data[15:0] > SETTLE_FLOOR) ? SETTLE_RAISED : SETTLE_FLOOR;
+    return floor_written(data[15:0]);
   endfunction
 
   // Cycles by which a wait ran past its end, the largest kept for the test's STAT line
@@ -2126,7 +2131,7 @@
     scenario_expect(name);
     expect_floor(name, SETTLE_FLOOR, "after a core reset");
 
-    // both steps reached from both, by values at and around each edge
+    // the base floor and the top step reached from each other, by values at and around both ends
     values = '{400, 0, 32'hffff, 8, 1000, 513, 9, 1, 9, 7, 511, 512, 0, 512, 8, 8, 0};
     foreach (values[i])
       write_floor(name, values[i], floor_after(values[i]));
@@ -2143,7 +2148,7 @@
     write_floor(name, 32'hffff_ffff, SETTLE_FLOOR, 4'b1110);
     write_floor(name, 32'hffff_ffff, SETTLE_FLOOR, 4'b1101);
     write_floor(name, 32'hffff_ffff, SETTLE_FLOOR, 4'b1100);
-    write_floor(name, 32'h0000_0009, SETTLE_RAISED, 4'b1011);
+    write_floor(name, 32'h0000_0009, floor_after(9), 4'b1011);
     write_floor(name, 32'h0001_0000, SETTLE_FLOOR, 4'b1111);
 
     // address bits 1:0 ignored
@@ -2151,9 +2156,9 @@
     if (response != OKAY)
       fail_check(name, $sformatf("write of 400 to SETTLE_MIN at 01b answered %0d", response));
     read_register(SETTLE_MIN | 12'h1, data);
-    if (data != SETTLE_RAISED)
+    if (data != floor_after(400))
       fail_check(name, $sformatf("SETTLE_MIN reads %08h at 019 after a write of 400 at 01b, expected %08h", data,
-                                 SETTLE_RAISED));
+                                 floor_after(400)));
 
     // SETTLE reads back what was written under the raised floor
     values = '{0, 7, 100, 511};
@@ -2162,14 +2167,14 @@
       read_register(SETTLE, data);
       if (data != values[i])
         fail_check(name, $sformatf("SETTLE reads %08h after a write of %0d with the floor at %0d", data, values[i],
-                                   SETTLE_RAISED));
+                                   floor_after(400)));
     end
 
     // an AXI4-Lite reset alone keeps the floor, a core reset sets it to SETTLE_MIN
     lite_reset_request = 1;
     cycles(24);
     lite_reset_request = 0;
-    expect_floor(name, SETTLE_RAISED, "after an AXI4-Lite reset alone");
+    expect_floor(name, floor_after(400), "after an AXI4-Lite reset alone");
     core_reset_request = 1;
     cycles(12);
     core_reset_request = 0;
@@ -2344,6 +2349,245 @@
     finish_run(20000);
   endtask
 
+  // SETTLE_MIN in steps
+
+  // Every step edge read back, each after a write that leaves another floor, so that a write that is not
+  // taken shows
+  task automatic floor_step_values();
+    bit [31:0] values [$];
+    bit [31:0] other;
+    string name;
+    name = "floor_step_values";
+    scenario_expect(name);
+    expect_floor(name, SETTLE_FLOOR, "after a core reset");
+    for (int step = 1; step <= SETTLE_RAISED / FLOOR_STEP; step++) begin
+      values.push_back(FLOOR_STEP * step - 1);
+      values.push_back(FLOOR_STEP * step);
+      values.push_back(FLOOR_STEP * step + 1);
+    end
+    values.push_back(0);
+    values.push_back(SETTLE_FLOOR);
+    values.push_back(SETTLE_FLOOR + 1);
+    values.push_back(SETTLE_RAISED);
+    values.push_back(SETTLE_RAISED + 1);
+    values.push_back(32'h0000_ffff);
+    foreach (values[i]) begin
+      other = (floor_after(values[i]) == SETTLE_FLOOR) ? 32'h0000_ffff : 32'h0000_0000;
+      write_floor(name, other, floor_after(other));
+      write_floor(name, values[i], floor_after(values[i]));
+    end
+    scenario_done(name);
+  endtask
+
+  // With the floor between the base and the top step, a write with one low strobe or none leaves it, and
+  // WDATA[31:16] and WSTRB[3:2] never count
+  task automatic floor_step_strobes();
+    string name;
+    name = "floor_step_strobes";
+    scenario_expect(name);
+    write_floor(name, 130, floor_after(130));
+    write_floor(name, 32'h0000_0001, floor_after(130), 4'b0001);
+    write_floor(name, 32'h0000_0000, floor_after(130), 4'b0010);
+    write_floor(name, 32'h0000_0041, floor_after(130), 4'b1101);
+    write_floor(name, 32'h0000_0101, floor_after(130), 4'b1110);
+    write_floor(name, 32'hffff_ffff, floor_after(130), 4'b1100);
+    write_floor(name, 32'h0000_0000, floor_after(130), 4'b0000);
+    write_floor(name, 32'hffff_0041, floor_after(32'h41), 4'b1111);
+    write_floor(name, 32'h8000_0101, floor_after(32'h101), 4'b0111);
+    write_floor(name, 32'h0000_0000, floor_after(32'h101), 4'b1101);
+    write_floor(name, 32'h0001_0000, SETTLE_FLOOR, 4'b0011);
+    write_floor(name, 32'h0200_01c1, floor_after(32'h1c1), 4'b1011);
+    scenario_done(name);
+  endtask
+
+  // Registers across both resets. The transfers of a core reset are presented while the core is in reset, so
+  // that they wait at the port in the first cycle after it. The last reset leaves a step written before it,
+  // which the waits after it must not take.
+  task automatic floor_step_reset();
+    pme_lite_request write;
+    pme_lite_request read;
+    string name;
+    bit seen;
+    name = "floor_step_reset";
+    scenario_expect(name);
+
+    // AXI4-Lite reset alone
+    write_floor(name, 300, floor_after(300));
+    lite_reset_request = 1;
+    cycles(24);
+    lite_reset_request = 0;
+    expect_floor(name, floor_after(300), "after an AXI4-Lite reset alone");
+
+    // core reset alone, with a write and its read-back waiting
+    core_reset_request = 1;
+    cycles(12);
+    write = lite.write(SETTLE_MIN, FLOOR_COMMIT);
+    write.paired = 1;
+    read = lite.read(SETTLE_MIN);
+    read.paired = 1;
+    core_reset_request = 0;
+    while (!read.done)
+      @(posedge clk);
+    if (write.response != OKAY || read.response != OKAY || read.read_data != floor_after(FLOOR_COMMIT))
+      fail_check(name, $sformatf("write of %0d and read of SETTLE_MIN waiting through a core reset answered %0d and %0d, SETTLE_MIN reads %08h, expected %08h",
+                                 FLOOR_COMMIT, write.response, read.response, read.read_data,
+                                 floor_after(FLOOR_COMMIT)));
+
+    // core reset alone, with a read waiting
+    core_reset_request = 1;
+    cycles(12);
+    read = lite.read(SETTLE_MIN);
+    core_reset_request = 0;
+    while (!read.done)
+      @(posedge clk);
+    if (read.response != OKAY || read.read_data != SETTLE_FLOOR)
+      fail_check(name, $sformatf("read of SETTLE_MIN waiting through a core reset with the floor at %0d answered %0d with %08h, expected %08h",
+                                 floor_after(FLOOR_COMMIT), read.response, read.read_data, SETTLE_FLOOR));
+
+    // round barrier and hold of SETTLE_MIN after it
+    configure(0, 4, 4);
+    write_register(CTRL, 1);
+    hold_page_waits(name, SETTLE_FLOOR - 1, SETTLE_FLOOR, SETTLE_FLOOR, seen);
+    if (seen)
+      scenario_done(name);
+  endtask
+
+  // Firmware writes the fabric's commit time to SETTLE_MIN and SETTLE is 0. The first pass and the next
+  // round of a START_SETTLE page and the round barrier and hold of a hold page each wait the step above the
+  // commit time, then pages written on both ports lose no write.
+  task automatic scenario_floor_step_commit();
+    pme_migration pages [$];
+    string name;
+    int interval;
+    bit created;
+    bit seen;
+    name = "floor_step_commit";
+    scenario_expect(name);
+    interval = floor_after(FLOOR_COMMIT);
+    write_floor(name, FLOOR_COMMIT, interval);
+    configure(0, 4, 4);
+    write_register(CTRL, 0);
+    settle_page_start(interval - FLOOR_COMMIT, -1);
+    wait_state(settle_pages[$], DONE, 8000);
+    created = settle_page_check(name, settle_pages.size() - 1, interval - FLOOR_COMMIT, 1, interval, interval,
+                                WAIT_SLACK);
+    hold_page_waits(name, FLOOR_COMMIT, interval, interval, seen);
+    created &= seen;
+
+    settings.commit_min = FLOOR_COMMIT;
+    settings.commit_max = FLOOR_COMMIT;
+    snoop[0].migrating_percent = 60;
+    snoop[1].migrating_percent = 60;
+    targeting = 1;
+    for (int index = 0; index < 8; index++)
+      pages.push_back(new_page());
+    push_all(pages);
+    wait_quiet(20000);
+    targeting = 0;
+    snoop[0].migrating_percent = 0;
+    snoop[1].migrating_percent = 0;
+    if (created)
+      scenario_done(name);
+  endtask
+
+  // The lowest step, then the floor and SETTLE written 0: the round barrier and hold of a hold page wait
+  // 64 and then SETTLE_MIN, with its writes committed one cycle inside each
+  task automatic scenario_floor_step_zero();
+    string name;
+    bit created;
+    bit seen;
+    name = "floor_step_zero";
+    scenario_expect(name);
+    write_floor(name, SETTLE_FLOOR + 1, floor_after(SETTLE_FLOOR + 1));
+    configure(0, 4, 4);
+    hold_page_waits(name, FLOOR_STEP - 1, FLOOR_STEP, FLOOR_STEP, seen);
+    created = seen;
+
+    write_floor(name, 0, SETTLE_FLOOR);
+    configure(0, 4, 4);
+    hold_page_waits(name, SETTLE_FLOOR - 1, SETTLE_FLOOR, SETTLE_FLOOR, seen);
+    created &= seen;
+    if (created)
+      scenario_done(name);
+  endtask
+
+  // SETTLE_MIN in steps of 64: read-back, strobes and resets, then the waits under a floor written with the
+  // fabric's commit time and under the lowest step. The fabric answers within a few cycles, so that the
+  // round barriers end with their intervals.
+  task automatic test_floor_steps();
+    // A floor of one bit fails most read-backs, and each check should still be seen
+    failure_limit = 200;
+    hold_delay_known = 0;
+    wait_excess_worst = 0;
+    settings.read_latency_min = 2;
+    settings.read_latency_max = 6;
+    settings.write_latency_min = 2;
+    settings.write_latency_max = 6;
+    floor_step_values();
+    floor_step_strobes();
+    floor_step_reset();
+    polling = 1;
+    scenario_floor_step_commit();
+    scenario_floor_step_zero();
+    $display("STAT waits ended at most %0d cycles after their intervals or last responses, %0d allowed",
+             wait_excess_worst, WAIT_SLACK);
+    finish_run(20000);
+  endtask
+
+  // Migration time and hold of a typical page with the floor written FLOOR_COMMIT and every host write
+  // committing that late. Each page has a first pass, a re-copy round of 8 lines and a final copy of 3,
+  // one page at a time with the engine free and the workload test's fabric. The figures are the means
+  // from the push's handshake and from the start of the hold to the remap handshake.
+  task automatic test_floor_cost();
+    pme_migration migration;
+    longint unsigned at;
+    longint unsigned migration_cycles;
+    bit [31:0] floor_value;
+    int copies;
+    settings.read_latency_min = 20;
+    settings.read_latency_max = 160;
+    settings.write_latency_min = 10;
+    settings.write_latency_max = 120;
+    write_register(SETTLE_MIN, FLOOR_COMMIT);
+    read_register(SETTLE_MIN, floor_value);
+    settings.commit_min = FLOOR_COMMIT;
+    settings.commit_max = FLOOR_COMMIT;
+    polling = 1;
+    write_register(CTRL, 1);
+    migration_cycles = 0;
+    for (int index = 0; index < COST_PAGES; index++) begin
+      migration = quiet_page();
+      push_expect(migration);
+
+      // lines 0 to 7 written in the first pass, then lines 20, 30 and 40 in the re-copy round
+      wait_read(migration, 12, at);
+      for (int line = 0; line < 8; line++)
+        void'(snoop[0].schedule(migration.page.tag, 6'(line), at + 2 + line));
+      while (migration.line_reads[0] < 2 && migration.live())
+        @(posedge clk);
+      if (migration.line_reads[0] >= 2) begin
+        at = migration.line_read_at[0][1];
+        for (int line = 0; line < 3; line++)
+          void'(snoop[0].schedule(migration.page.tag, 6'(20 + 10 * line), at + 2 + line));
+      end
+      wait_state(migration, DONE, 8000);
+      copies = 0;
+      foreach (migration.line_reads[line])
+        copies += migration.line_reads[line];
+      if (copies != LINES + 11 || migration.rounds != 1 || migration.line_reads[40] != 2
+          || migration.line_read_at[40][1] < migration.line_read_at[7][1])
+        fail($sformatf("%s: %0d lines copied after the first pass, line 40 %0d times, planned 8 in a re-copy round and 3 in the final copy",
+                       migration.name(), copies - LINES, migration.line_reads[40]));
+      migration_cycles += migration.ended_at - migration.push_taken_at;
+    end
+    if (hold.episodes != COST_PAGES)
+      fail($sformatf("%0d holds seen for %0d pages", hold.episodes, COST_PAGES));
+    else
+      $display("FIGURE floor_cost floor %0d migration %0d hold %0d cycles per page, %0d pages", floor_value,
+               migration_cycles / COST_PAGES, hold.total / COST_PAGES, COST_PAGES);
+    finish_run(20000);
+  endtask
+
   // One register access cut by a pulse on lite_rst_n placed offset core cycles after its handshake, then
   // reads of four registers with known values, the first presented in the first cycle after the release
   task automatic lite_reset_case(bit write, int offset, int edges, inout bit [31:0] tag_value, inout int cut);
@@ -2538,15 +2782,17 @@
       "dependent": test_dependent();
       "settle_floor": test_settle_floor();
       "floor_write": test_floor_write();
+      "floor_steps": test_floor_steps();
+      "floor_cost": test_floor_cost();
       "lite_reset": test_lite_reset();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
   function automatic bit known_test(string name);
-    string names [13];
+    string names [15];
     names = '{"workload", "late_commit", "interleave", "converge", "errors", "resets", "registers", "backpressure",
-              "long_latency", "dependent", "settle_floor", "floor_write", "lite_reset"};
+              "long_latency", "dependent", "settle_floor", "floor_write", "floor_steps", "floor_cost", "lite_reset"};
     foreach (names[i])
       if (names[i] == name)
         return 1;
diff -ruN a/tb/pme_tb_common_pkg.sv b/tb/pme_tb_common_pkg.sv
--- a/tb/pme_tb_common_pkg.sv
+++ b/tb/pme_tb_common_pkg.sv
@@ -10,8 +10,9 @@
   localparam int QUEUE_DEPTH = 128;
   localparam int HOLDS = 4;
 
-  // SETTLE_MIN of this block, the floor after a write above it, and SETTLE after reset
+  // SETTLE_MIN of this block, the step and the top of the floor above it, and SETTLE after reset
   localparam int SETTLE_FLOOR = 8;
+  localparam int FLOOR_STEP = 64;
   localparam int SETTLE_RAISED = 512;
   localparam int SETTLE_RESET = (SETTLE_FLOOR > 64) ? SETTLE_FLOOR : 64;
 
@@ -27,6 +28,16 @@
 
   typedef bit [513:0] line_t;
 
+  // Floor after a write of WDATA[15:0] with both low strobes set: rounded up to the next step, never under
+  // SETTLE_MIN, and the top step for anything above it
+  function automatic int floor_written(bit [15:0] value);
+    if (value <= SETTLE_FLOOR)
+      return SETTLE_FLOOR;
+    if (value >= SETTLE_RAISED)
+      return SETTLE_RAISED;
+    return (int'(value) + FLOOR_STEP - 1) / FLOOR_STEP * FLOOR_STEP;
+  endfunction
+
   longint unsigned cycle;
   longint unsigned lite_cycle;
   int unsigned failures;
