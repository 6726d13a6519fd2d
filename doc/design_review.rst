OSUNA-PME design review
=======================

The plan was reviewed before any design work, by reviewers who had no part in it and were given only the
requirements and the plan. A finding was taken only with a concrete case worked through the plan step by
step, and the plan's budgets were recomputed. Each finding was fixed in OSUNA-PME plan, and the table keeps
its failing case, its severity, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host write to line 9 is accepted at cycle 1,004, marked in the finished round's rows, and committed
       by the fabric only at 1,046. The next round reads line 9 at about 1,016, before the commit, and no
       later mark catches it, so the remap goes out without the write. Besides, the two rounds' copies of
       line 9 (IDs {s, 17} and {s, 33}) may complete in either order, and the older data can land last.
     - high
     - Round barrier. The slot's parity flips after a round's last read issue, and its rows are read only
       when its read and write counters are zero and SETTLE cycles have passed since the flip.
     - Bench run late_commit, with host writes committed up to SETTLE late, responses out of order and the
       destination checked line by line at each remap. The protocol models cover the round boundary.
   * - R2
     - The read path gathers a line before writing it. Beat 0 of ID A sits in the gather register when the
       fabric offers beat 0 of ID B. RREADY stays low, B must wait, and A's beat 1 is queued behind B, so
       the read channel stops for good.
     - high
     - Each beat is written into its half of the buffer entry as it arrives (RLAST low to macros 0 and 1,
       high to macros 2 and 3), with a holding register per macro pair and RREADY from a flop.
     - Bench run interleave, with read beats interleaved across IDs at full rate and a watchdog.
   * - R3
     - With 64 slots served round-robin, each slot gets one line every 256 cycles. A first pass takes 16,384
       cycles, a page written once every 256 cycles never converges, and its final copy holds host writes
       for about 15 us.
     - high
     - One slot's round at a time, by priority. The held slot's final copy goes first, then the slot
       longest past its barrier, and other slots fill the waits.
     - Bench run workload, which reports first-pass cycles, convergence of every page, hold length and
       cycles per line (at most 4.0).
   * - R4
     - At the sustained rate about four pages are held at once. Checked acceptance then never ends, every
       host write passes at one in three cycles, and a write to any held page blocks its port for about
       1,000 cycles.
     - medium
     - One hold at a time, drained beforehand by the round barrier. The request at the pins is compared with
       the one held tag, so writes to other pages pass at one every two cycles, and OSUNA-PME interface
       states that rate. Superseded by S1 of the second review: up to HOLDS = 4 pages are held at once,
       and the request at the pins is compared with every held tag. Writes to pages that are not held
       still pass at one every two cycles on each port while any hold lasts.
     - Bench runs workload, backpressure and long_latency, which measure snoop acceptance during holds,
       count at most HOLDS pages held at once, and check that no write to a page that is not held is
       refused beyond its checked cycle (runs 05 to 08).
   * - R5
     - A core reset alone in mid-traffic leaves a write burst half sent, and responses arrive for IDs that
       are reused after the reset. Stale data lands in a new page and a slot counter wraps.
     - high
     - rst_n is also the AXI4 link's reset, so the fabric port resets with it. Snoop ready and remap_valid
       are low during a core reset, and an offered remap is withdrawn.
     - Bench run resets, with a core reset alone in mid-copy and mid-hold, a lite reset alone in
       mid-transfer, and an access on each port in the first cycle after each reset ends.
   * - R6
     - Page A's first read returns DECERR and its slot 3 is freed at once. Page B takes slot 3, and A's late
       responses with ID {3, e} abort B, write A's data to B's destination and take B's counters below zero.
     - medium
     - On an error the hold is released and the status recorded at once, but the slot is kept until its
       counters are zero. Returning reads of an aborted slot free their entries without a write, and its
       later errors are ignored.
     - Bench run errors, with SLVERR and DECERR in mid-page on reads and on writes, followed by a new
       descriptor into the same slot.
   * - R7
     - lite_clk is divided outside, so a push strobe one lite cycle long is seen on two core edges and
       queues the descriptor twice. A response one core cycle long can fall between lite edges, and RVALID
       never rises. During a core reset the lite slave would accept writes for a register file in reset.
     - medium
     - A lite flop that toggles every lite cycle gives the core the phase. The core takes commands only after
       a lite edge and holds each response until it is taken. The lite slave keeps its ready signals low
       while the core is in reset and answers an accepted transfer with SLVERR.
     - Bench run registers at the full AXI4-Lite rate, checking that every push lands once, and bench run
       resets with a core reset during a register access.
   * - R8
     - The slot table (about 6,900 flops, 3,900 um2) in the region between the two bands comes to 59% at
       synthesis and 64% to 73% after routing growth, while the south band is only 24% full.
     - medium
     - The slot table takes the whole west side down to the south edge, the south band lies only under and
       beside the copy buffer, and the AR, AW and B pins move to the south-west.
     - Run 03, the trial placement: the floorplan check gives 53.8% in the slot table and 53.3% in the south
       band, with the density map and the layout picture in doc/images.
   * - R9
     - irq is timed on lite_clk with a 910 ps output delay, but launched by a core flop at 0.909 ns for the
       lite edge at 1.818 ns. The slack is about -0.12 ns at the slow corner.
     - medium
     - irq, like every lite_clk port, is driven and captured by lite_clk flops only.
     - Run 03: placed timing at the slow corner in func mode gives irq +733.9 ps against its 910 ps budget.
   * - R10
     - The copy buffer column needs 16 + 2 + 84 + 2 = 104 um from the south edge, which leaves 37 um of the
       141 um core. A 40 um north band overlaps it by 3 um, and the 42 um descriptor macro does not fit in
       the band at all.
     - low
     - The north band is y 104 to 141. The bitmap and descriptor macros sit flush with the north edge, the
       descriptor west of x 85, where it may reach down to y 97.
     - The floorplan check in CI (no macro overlap, halos kept, every macro 14 um from the core edge or
       flush with it), passing on run 03.

Second review
-------------

A second reading of the plan against the requirements, again with cases worked by hand and nothing run,
gave four more findings. Each now has a bench run that shows it, and the table gives its outcome on the
design as it stood and after the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One page is held at a time. A hold lasts SETTLE plus one read and write latency plus four cycles a
       final line, 300 + 600 + 32 = 932 cycles with figures that the copy buffer allows, while a page of
       64 + 16 + 8 lines needs only 352 cycles of the engine. Pages then finish one per hold, every slot
       ends up waiting for quiesce and the engine idles at 932 / 88 = 10.6 cycles a line.
     - high
     - Up to HOLDS = 4 pages are held at once, each with its own held tag, settle timer, drain and remap
       state. The snoop ports compare a presented request with every held tag. Four holds cover a hold of
       up to 4 x 256 = 1,024 cycles.
     - Bench run long_latency (SETTLE 300, about 600 cycles of read plus write latency): 9.89 cycles a
       line with one hold, 4.00 with four (run 05).
   * - S2
     - Page P is queued from F1 to F2 and then from F2 back to F1. With two free slots both run together,
       the second reads F2 before it is filled and writes it into F1, P's live frame, and a host write to
       P matches two tags of which only one is marked. The same happens when one page leaves F2 while the
       next descriptor moves another into F2.
     - high
     - The queue head is assigned only after a sweep of the slots, one a cycle, finds no busy slot with its
       page or a frame equal to its source or destination frame. Dependent moves run in push order, and
       the interface states it.
     - Bench run dependent: a later move read while the earlier one held its slot, and wrong destination
       contents, before the fix; pass after it (run 05).
   * - S3
     - SETTLE is 300 and a marked host write is held up in the fabric until cycle 400. The engine's
       counters cover only its own transfers, so the final copy reads the old line, the remap goes out and
       the write lands in the abandoned frame. The requirements bound the commit only from below.
     - medium
     - The fabric's longest commit time becomes the top parameter SETTLE_MIN, readable at 0x018, and
       SETTLE never acts below it. The value is a figure of the expander's integration, so it stays open
       there (8 cycles in this block). A fabric without such a bound would need commit indications, which
       the ports do not have.
     - Bench run settle_floor (SETTLE under SETTLE_MIN, writes committed SETTLE_MIN - 1 cycles late) and
       the end-of-run check that every page's frame holds its last host write.
   * - S4
     - The core holds the response to a read of register A when lite_rst_n is asserted alone. After the
       release a read of register B finds A's response waiting, or, if the slave ignores it, the core never
       frees and the bus hangs.
     - medium
     - None needed in the design. The core carries a command out in the core cycle after the lite edge
       that brings it, and during an AXI4-Lite reset the slave copies the core's command toggle into its
       own, so after the release nothing is pending and B gets its own answer. The interface now says so.
       A reset pulse of one or two edges acts after the pin is high again and can lose a transfer
       taken in the first cycle after it, so the interface asks for at least three edges.
     - Bench run lite_reset: a read or a write cut by the reset at every offset from 0 to 12 core cycles,
       for pulses of three and five lite edges, then four reads that must answer their own registers.

Settle floor (release 1.3)
--------------------------

The plan of the settle floor (OSUNA-PME plan, Settle floor) was reviewed in the same way before its RTL
patch and width were fixed, for ordinary operation, limits and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The metal configuration takes the common file's design key, so equiv, rtl and gatesim judge the
       patched layout against the frozen RTL, synthesis and bench. The frozen bench expects 0x018 to read 8
       and ignore writes, so all three fail after a floor write, and a waiver would then hide a true
       mismatch, such as a spare register whose QN holds the complement of the RTL register.
     - high
     - The metal configuration names its own design file for the patched RTL and bench copies, and its own
       synthesis of the patched RTL by the same script; the common file holds no design key. Each spare
       register's D takes the RTL register's true next value. The equivalence checker proves the patched
       netlist equal to the patched RTL, and no waiver stands for equiv or rtl without that proof.
     - Whole sign-off run of the metal configuration (run 21); ``make equiv-floor`` (equivalent, run 20),
       and ``make floor-bad-inputs``, where a register that holds the complement fails the proof at
       s_axil_rdata[3].
   * - E2
     - A field of 8 bits with hold, reset, read-back, compare and select needs about 8 registers and 55
       gates, 6 to 11 clusters, where 2 clusters stand at the register unit and the reach around the
       control units is lost.
     - high
     - One bit (8 or 512 cycles). The plan counts its 47 gates and one register by cell against the six
       clusters within 26 um of the settle registers before the patch was fixed. The spare report runs on
       the metal layout with the change list and gives the reach to the complete clusters left.
     - The plan's table; ``make spares`` on the metal layout (48 spares in use, 42 complete clusters left,
       run 20).
   * - E3
     - cfg_settle_q takes max(SETTLE, floor) at the next edge. A ripple compare through x1 spares 25 to 55
       um apart takes 650 to 1,000 ps at SS with the raised capacitance, against about 740 ps, and the
       metal stage has no repair.
     - high
     - The compare against 512 is four stages (NAND3, NOR3, inverter, AND2), and the spares are taken
       outward from the pins that the logic drives. A draft change list was timed at SS on the ECO database
       before the patch and the width were fixed.
     - Run 20: draft compare path +329 ps and read-back -34.1 ps, then +279.6 and +30.1 ps; sign-off timing
       of the metal layout (run 21).
   * - E4
     - Firmware writes 0 to the floor and 0 to SETTLE, so the hold's settle step ends the next cycle. A host
       write accepted just before the hold reaches the bitmap up to five cycles later, the final copy misses
       it and the page is remapped with the old line, with no error.
     - high
     - The settle interval in use is never below 8 cycles whatever is written; a floor below 8 acts as 8.
     - Bench test floor_write, check floor_zero (run ``+test=registers,settle_floor,floor_write`` of the
       patched testbench): SETTLE and the floor written 0, host writes committing 7 cycles late, each
       barrier and hold within 4 cycles of the first hold's delay past its 8-cycle interval, and the
       destination checked line by line at each remap. Bad input regs_floor_below (an RTL copy whose interval
       may fall under 8) fails it (``make floor-bench-bad-inputs``).
   * - E5
     - The project's slow-fabric case (S3) commits a write near cycle 400. An 8-bit field in cycles tops
       out at 255, and a write of 400 truncated to 8 bits gives 144, so a SETTLE of 200 loses writes.
     - medium
     - The floor reaches 512 cycles. A write is never taken as a floor below the value written: above the
       range it saturates, and a value off the step rounds up.
     - Bench test floor_write, check floor_register: writes of 0, 1, 7, 8, 9, 400, 511, 512, 513, 1000
       and 0xFFFF, and every byte strobe case, each read back as the floor in use; check floor_raised: SETTLE
       under the floor raised to 512 and one above it kept, with barriers and holds that last the floor.
       Bad inputs regs_floor_fixed, regs_floor_strobes and regs_floor_unused fail them.

Revision B (release 2.0)
------------------------

The plan of revision B (OSUNA-PME plan, Revision B) was reviewed in the same way before its flow ran, for
its stops, bounds and budget.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A stop on the lead over the mean of a macro's drivers passes the descriptor macro of release 1.2:
       28.3 ps at FF, but its 155 drivers spread over 25 ps, so its earliest driver leads it and its inputs
       take 56 hold cells, over the bound of 40 on their own.
     - high
     - Each tap's lead is set from the earliest driver. The tree stage repairs hold and stops when the
       SRAM inputs take more than 40 hold cells in all, naming the macro, its lead and its earliest driver.
     - The tree stage's macro table in its log (run 23, 0 hold cells after the tree); ``make macro-leads``
       with a limit of 40 on routed wires at FF in ``make signoff`` (b-checks), which fails release 1.2's
       frozen layout with 384 (``make macro-leads-bad-input``).
   * - B2
     - Hold repair pads to 7 ps on extracted wires, and the router and sign-off read the ports up to 0.7
       ps apart. Release 1.2's fresh frozen build signed off at +6.7 ps, so a bound of +6.9 ps fails a
       build that the flow calls clean.
     - medium
     - The bound is at least +6 ps at FF. A last stage reads the layout as sign-off does and pads by ECO the
       ends under 7 ps, since the port budgets' reference register differed between the flow and sign-off
       and three input ports read +4.3 to +5.9 ps there before it (run 23).
     - Sign-off hold at FF on revision B, a goal of its configuration.
   * - B3
     - Release 1.3 holds 1,666 hold cells away from the SRAM inputs. A total of 1,700 with 40 on the SRAMs
       leaves 1,660 for the rest, below what the design already needs.
     - medium
     - The bound is at most 1,750 in all: 1,666 away from the SRAMs, 40 on them, and about 2.5% for the
       tree's variation.
     - ``make hold-buffers`` with a limit of 1,750 on revision B in ``make signoff`` (b-checks).
   * - B4
     - From 92.50 mW, 350 fewer hold cells save about 0.07 mW, and more spare registers at the control units
       add about 0.03 mW, giving about 92.46 mW against 92.39 mW. Only a smaller clock tree closes the gap,
       and the plan put no bound on it; release 1.2's tree drew about 0.17 mW more than release 1.1's for
       the same sinks.
     - medium
     - The tree stage is held to a clock-network power budget (release 1.1's, plus the spare registers'
       clock pins), and the plan gives a power budget by group that adds up to the bound.
     - The tree stage's power stop; ``make power-groups`` against revb/power_budget.txt in ``make signoff``
       (b-checks); sign-off's goals on power_mw and clock_power_mw. Both power targets are missed and
       listed in signoff/pending (run 23).
   * - B5
     - Six layouts timed with the raised capacitance read +32.1 to +40.2 ps at SS, and the router's timer
       read release 1.3's worst path 12.6 ps below sign-off. A bound of +40 ps fails builds like run 15's
       ECO layout, and no stage aims at it.
     - medium
     - The bound is at least +30 ps, with that reason written in the plan.
     - Sign-off setup at SS on revision B, a goal of its configuration.

Floor steps on revision B (release 2.1)
---------------------------------------

The plan of the floor steps (OSUNA-PME plan, Floor steps on revision B) was reviewed in the same way
before its RTL patch was fixed, with cases worked through the new section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A step of 64 built as a new field needs about 80 to 90 spares (4 registers, 9 selects, at least 13
       AND terms, the compare, the round-up and the read-back), against release 1.3's 48 for which revision
       B's spares were sized. The 8 clusters nearest the register unit hold 8 AO22 and 8 AND2, so the
       ninth select and AND come from farther clusters, and the reach of 22.9 um, 2.1 um under its bound,
       is lost.
     - high
     - The plan counts the cells by type against those 8 clusters, with the substitutions used, before the
       RTL patch. The change keeps revision B's flag and its write logic, reuses its compare tree and
       read terms, and needs 43 spares (5 AO22, 2 AND2), all from the 8 clusters.
     - The plan's count (Floor steps on revision B, Cells) against the change list of the draft; ``make
       spares`` with a limit of 25 um on the layout with the change list in ``make signoff``
       (b-metal-checks): 22.86 um on the draft.
   * - F2
     - The read-back of bits 9 and 3 of 0x018 shares read-select cells with other registers, so cutting
       them breaks another register's bit, and bits 8 to 6 need new terms in every register's read path.
       Release 1.3's read-back of bit 9 swung from -34.1 to +30.1 ps on gate order alone, and revision B
       has 18.3 ps over its setup bound.
     - medium
     - The change moves pins of revision B's gates and cuts no cell: bit 9's read term takes 512 in place
       of the flag, bit 3's stays, and the terms of bits 8 to 6 join at the AO32 before the read-data
       register. The read-back is in the draft's timing.
     - Draft timing at SS in the plan (read-back +152.8 ps); sign-off setup at SS on the metal layout, a
       goal of its configuration.
   * - F3
     - Revision B's 92.93 mW comes from a workload whose waits follow the floor in use. A bench that writes
       the same value gets a shorter floor and shorter holds, so a bound of 0.05 mW measures the workload,
       not the change.
     - medium
     - The power bounds are judged on the same workload with the same floor in use as revision B. The
       workload writes no floor, so both run at 8; the cost of a 100-cycle commit time is measured apart.
     - Sign-off power and clock power of the metal layout, goals of its configuration; the run record's
       power table and the bench's floor_cost measurement.
   * - F4
     - Hold at FF is +6.6 ps against +6, and the router and sign-off differ by up to 0.7 ps at the ports.
       A neighbour reroute of a port net can give +5.9 ps, and no hold cell can be added.
     - low
     - The draft is timed at FF as well. No port net is touched, and every net of revision B that the
       change touches had at least +18.5 ps of hold at FF before it, above +8 ps.
     - Draft timing at FF (``metal/net_timing.tcl`` on revision B and on the change); sign-off hold at FF
       on the metal layout, a goal of its configuration.
   * - F5
     - A bound of "floor never below the value written" fails at 513, since a write of 600 gives 512.
     - low
     - The bound holds for writes of 9 to 512. Above 512 the floor is 512, and SETTLE covers longer commit
       times.
     - The bench's floor_steps test: writes of 512, 513 and 65,535 with the floor read back.

Revision C (release 3.0)
------------------------

Three faults of the RTL, each with a failing case, were found after release 2.1, in the sources of every
release. Their fixes (OSUNA-PME plan, Revision C) change the slot table, the scheduler and the AXI4-Lite
slave, so the fixed plan and interface were then reviewed in the same way, by a reviewer with no part in
them, which gave G4 to G6. Other cases of that review concern behaviour that the fixes did not change
(THRESHOLD under 2, the AXI4-Lite responses in a lite reset) and are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - D1 = {P, F1 to F2} and D2 = {P, F2 to F1} are queued, and D2 waits behind D1. A read of D1's line 3
       answers SLVERR, so D1 aborts and P stays mapped to F1. D1's slot frees with its record, the walk
       assigns D2, and D2 copies F2, written only up to line 2, over F1 and remaps P there: 61 of P's lines
       are lost. With D2 = {Q, F3 to F1} all 64 lines of F1 are overwritten.
     - high
     - The slot of an aborted page is kept after its record until every descriptor pushed before the
       record has left the queue. A head that overlaps a kept slot is skipped with a record of its own
       (aborted, code 00), and its slot is kept in the same way (plan, Descriptor order; interface,
       Descriptors and slots).
     - The bench's abort_dependent test: both forms, a skip behind a skip, and a retry after the record.
   * - G2
     - A read of COMPLETE is presented and ARREADY rises. The master resets with its link and drops
       ARVALID before the next lite edge, so no transfer takes place, but the slave treats that edge as
       the handshake and pops the record. A write of DESC_PUSH cut the same way queues a descriptor that
       software never pushed.
     - high
     - The slave takes a transfer at the edge after READY only if ARVALID, or AWVALID and WVALID, is still
       high there, and otherwise goes back to idle with nothing sent to the core (plan, AXI4-Lite).
     - The bench's lite_unhandshaken test, for a read and for a write.
   * - G3
     - With THRESHOLD 4, ROUND_LIMIT 4 and every slot busy, a final copy with no line takes over a round
       in the cycle after one of its reads and ends at once. The round is prepared again through the
       next-round stage, about eight cycles, and its next line issues 12 cycles after the last. Such gaps
       cost up to 4.0014 cycles a line with read and write latencies of 40 to 200 cycles, and 4.005 with
       about 500.
     - medium
     - An empty final copy never takes the engine. A final copy takes over a round by exchange, the rest
       of the round's row going back to the next-round stage, so that the round resumes without a row
       read. A final copy is prepared only where it can take over the round issuing, and otherwise lets
       one round start ahead of it (plan, Scheduler and hold rate).
     - The bench's short-final-copy rate test, judged unrounded at 4.0 cycles a line over a window that
       holds final copies of no, one and two lines.
   * - G4
     - The fixes of G1 keep slots. Every slot aborts in an error storm, or a chain of 44 moves, each into
       the frame that the one before leaves, is skipped after the first aborts, while descriptors stay
       queued behind. Every slot is then kept, each until a descriptor behind the head leaves, and the head
       needs a free slot: the queue stops until a core reset.
     - high
     - With no slot free and none in use for three cycles, every kept slot frees and each descriptor then
       queued is skipped, which covers what the kept slots were for (plan, Descriptor order).
     - The bench's abort_dependent test, case every_slot_kept: 43 pages abort with six descriptors queued
       behind, all six are skipped, and moves pushed afterwards are remapped.
   * - G5
     - The four-line flag of G3 is set at the row swap. A round of six lines is taken over by a one-line
       final copy and resumes with two to go. An empty final copy, ready meanwhile, is prepared behind it
       and misses it, and the round after is prepared only then: about two issue cycles are lost.
     - low
     - Revision D has no four-line flag. Four next-round stages prepare rounds side by side, and a final
       copy no longer waits for the round issuing to be long (G8).
     - The bench's short_round_rate test, whose windows hold takeovers and final copies of no, one and two
       lines.
   * - G6
     - Slot K is kept for {Q, F3 to F4} and B = {P, F1 to F2} runs. The head H = {P, F2 to F3} overlaps
       both, and a skip that does not wait for B writes H's record (aborted, 00, P) ahead of B's own, so
       software that matches a page's records in push order takes F2 for free.
     - medium
     - A head that overlaps a kept slot and a busy one waits for the busy slot first (plan, Descriptor
       order).
     - The bench's abort_dependent test, case kept_deep: the skip record of a head that overlaps a kept and
       a busy slot comes after the busy page's record.

Revision D (release 4.0)
------------------------

Two faults were found in revision C, where the fixes of G1 and G3 stop. Their mends (OSUNA-PME plan,
Revision D) change the slot table, the scheduler and the completion FIFO, so the mended plan and interface
were then reviewed in the same way, by a reviewer with no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - D1 = {P, F1 to F2} aborts on a SLVERR in its first pass while no descriptor is queued, and its slot
       frees with its record. Software pushes D2 = {P, F2 to F1} before it has read COMPLETE, and D2 runs:
       it copies F2, written only up to line 2, over F1 and remaps P there. D2 = {Q, F3 to F1} overwrites
       all of F1 and maps P and Q to it.
     - high
     - The slot of an aborted or skipped page stays unread until software has read its record, then kept
       while descriptors pushed before that read are queued. A move pushed before the read is skipped, one
       pushed after it runs (plan, Descriptor order).
     - The bench's abort_dependent test, case pushed_before_read, in both forms and with the push again
       after the read.
   * - G8
     - THRESHOLD 1, every slot busy, host writes over 16 lines of each page: a re-copy round of one line
       lasts four cycles, and the single next-round stage needs eight to prepare the round after it, so
       the next line comes seven cycles after the last. With THRESHOLD 2 a final copy of one or two lines,
       prepared while no other round waited, holds back a round that became ready meanwhile. Such gaps
       cost 4.0003 to 4.0006 cycles a line.
     - medium
     - Four next-round stages prepare rounds side by side, the oldest held row going next and a final copy
       first. An empty row frees its stage as soon as it is read (plan, Scheduler and hold rate).
     - The bench's short_round_rate test, judged unrounded at 4.0 cycles a line over windows that hold
       one-line re-copy rounds and final copies of one and two lines.
   * - G9
     - The response of a read of COMPLETE that returned D1's abort record is lost to an AXI4-Lite reset.
       The record counts as read, so D1's slot frees, and a move back that software pushes next runs over
       the page's live frame.
     - high
     - None in this revision: a read would have to pop only once the lite side reports its handshake,
       which changes the AXI4-Lite slave. The interface states the rule for software after such a reset
       (Descriptors and slots).
     - Not covered: no test drives a lite reset during a read of an abort record.
   * - G10
     - THRESHOLD 0 and a page without host writes: every count of 0 starts a re-copy round with no line,
       which took a turn of the engine of about three issue cycles.
     - medium
     - A re-copy round with an empty row never takes the engine: its stage flips the parity and starts the
       barrier (plan, Scheduler and hold rate).
     - The bench's threshold_zero test: pages with THRESHOLD 0, with and without host writes, all
       remapped within ROUND_LIMIT rounds.
   * - G11
     - With three next-round stages, rounds of one line swap in every four cycles and two final copies
       with no line are read in two stages within twelve cycles. Each stage picks again eight cycles late,
       and no row is held when the next line is due.
     - medium
     - Four stages: each is due sixteen cycles after its last swap and holds its next row after eight, so
       one lost row read in each stage still leaves the engine busy.
     - The bench's short_round_rate test.
   * - G12
     - The mended text left four things open: whether a read of a remapped page's record names its slot,
       whether a descriptor that leaves the queue in the cycle of the read counts as queued, what "engine
       idle" means for the exact S + 11 cycles of a final copy's first read, and how many rounds can start
       ahead of a final copy.
     - low
     - Only an abort record names its slot, the queue is counted after that cycle's assignment, the engine
       is idle with no round issuing, held or being prepared, and the interface states when a final copy
       gets a stage and what it goes ahead of (interface, Pre-copy).
     - The bench's abort_dependent and short_final_rate tests.


Revision E (release 5.0)
------------------------

One fault was found in revision D, in the next-round stages that G8 and G11 brought. Its mend (OSUNA-PME
plan, Revision E) changes which round a final copy sets aside, so the changed plan and interface were then
reviewed in the same way, by a reviewer with no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G13
     - SETTLE 400, THRESHOLD 65, ROUND_LIMIT 0 and no host writes, 14 descriptors pushed with CTRL[0]
       clear and then CTRL[0] set. Page 0's final copy comes while page 4 issues and the four stages hold
       the rows of pages 5 to 8. The final copy sets aside page 5's round, which is read again as the
       youngest, so pages 6 and 8 to 12 start first and page 5 only once the queue runs dry. With the
       queue kept fed, one page was passed over by 112 pages pushed after it.
     - high
     - The round prepared last is set aside, once its row is held, and a resume stack gives it back
       before any round of the ready FIFO, so rounds keep the ready FIFO's order (plan, Scheduler and hold
       rate).
     - The bench's round_order test.
   * - G14
     - A 64-line first pass issues while three stages hold rounds and the fourth is still reading. A final
       copy that may set aside only a held round, and waits for a stage to free otherwise, waits for the
       whole first pass, about 250 cycles.
     - medium
     - The set-aside is tried in the cycle after each command of the round issuing while it has four
       lines or more to go, so it happens once the youngest row is held, within about ten cycles.
     - Not covered by a test of its own.
   * - G15
     - Three final copies ask for stages within three cycles while a long round issues. Two rounds fill
       the two resume entries, and the text did not say what the third final copy does.
     - medium
     - A final copy that would need a third entry waits for the first stage that frees, no later than the
       end of the round issuing (plan and interface).
     - Not covered by a test of its own.
   * - G16
     - The interface let a final copy set a round aside while another final copy issued, said that a
       final copy waits for the next round to start where a stage can free sooner, and put a set-aside
       round before any other where a waiting final copy still goes first.
     - low
     - The interface states the plan's condition, the first stage that frees, and "before any other round".
     - Not covered by a test of its own.
   * - G17
     - SETTLE_MIN written 0 between two assignments shortens the second page's settle wait, so its first
       pass starts first, against "with SETTLE unchanged, first passes start in push order".
     - low
     - The interface states the rule for an unchanged settle interval in use.
     - Not covered by a test of its own.
   * - G18
     - An error on a slot whose round waits in the resume entries had no rule in the plan.
     - low
     - The error drops the entry, as it drops a row held in a stage (plan, Scheduler and hold rate).
     - Not covered by a test of its own.
