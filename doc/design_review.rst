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
       states that rate.
     - Bench runs workload and backpressure, which measure snoop acceptance during holds and check that no
       write to another page is refused beyond its checked cycle.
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
