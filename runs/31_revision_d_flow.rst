Run 31: revision D's flow, and the fabric latency that the rate needs
=====================================================================

Revision D runs revision B's flow (revd/revd.mk) on sources with a fourth RTL patch, the mends. This run
built three layouts of the mended RTL, each from synthesis to the last hold stage in five to six minutes at
four threads, and judged them with ``signoff run --only`` on slack, clocks and power. It also measured the
copy rate against the fabric's latency with a probe of the bench.

First layout: hold on global routes
-----------------------------------

The first layout, with three next-round stages, stopped at the route stage's gate on hold:

::

    After repair on global routes: setup slack 15.61 (slow), hold slack -44.37 (fast)
    Error: route.tcl, 62 route: timing on global routes is too far from met to route in detail

The path ran between two registers of the copy engine, u_copy.cap_data_q[0][182] to u_copy.wdata_q[182].
On the tree stage's estimates its capture clock arrived 26 ps after its launch clock, and on global routes
83 ps after. The difference lay in two wires: the leaf buffer clkbuf_leaf_14_clk drives 20 loads over up
to 30 um, and the gate clockgate$_297 of the write-data registers read 81.9 ps from that buffer's output
against 38.2 ps on placement estimates. The tree stage prices clock wires at M5's resistance, and global
routing gives these nets the lower layers and prices them there. Revision C's tree had no such net, and its
global routes read -7.6 ps (run 28).

The hold stages after detailed routing pad such paths on extracted wires, and the gate only keeps a layout
that is far from met out of detailed routing. Revision D therefore routes from -50 ps (ROUTE_HOLD_GATE,
revision B keeps -40). The same layout then finished at setup +13.8 ps by the router's timer and hold
+7.1 ps, and sign-off read:

::

    setup  +21.6 ps  u_copy.b_id_q[9] to u_copy.count_q[39][8], launch 45 ps after capture
    hold   +5.8 ps   m_axi_rdata[156] to u_copy.r_data_q[156]

Both miss revision D's goals (+30 and +6 ps). The design review of the mended text then showed that three
stages lose an issue cycle where two rows read empty within twelve cycles (G11), so the RTL went to four
stages and empty re-copy rounds stopped taking the engine (G10).

Second layout: four stages
--------------------------

The RTL of commit 9c7587f routed from -48.3 ps of hold on global routes and finished at setup +8.1 ps by the
router's timer. Sign-off read:

::

    figures: period_ns=0.909 setup_slack_ns=0.046324 hold_slack_ns=0.007012

The router's timer read the worst path 38 ps below sign-off here, against 7.8 ps in the first layout, so its
figure is no guide to the goal. The tree has 946 clk buffers and 22 lite_clk buffers, and the tree stage
estimated its power at 5.51 mW against 6.05 mW in the first layout.

Bench and mutants on the mended sources
---------------------------------------

``make mends-bench-new-checks`` showed both new tests failing on revision C's RTL and passing on revision
D's:

::

    BENCH FAIL at cycle 2531: check pushed_before_read: page 0100707 (migration 9): line 0 read at cycle
      2531 in slot 0, yet page 0100707 (migration 8), pushed before it on the same page or frame, aborted
      with its record unread at the push
    caught: abort_dependent
    BENCH FAIL at cycle 118310: steady copy rate 4.0030 cycles per line, the specification's limit is 4
    caught: short_round_rate

``short_round_fast`` (THRESHOLD 2, host writes on 4 lines, 10 to 40 cycles of latency) gives 4.0000 on
both, so the bench's traffic does not show revision C's loss with that input.

The first ``signoff run --only lock,design,bench,mutants,coverage`` failed the design check on 13 bench
runs (at most 12), so the new tests joined the dependent run. It also left two mutants of the mends alive,
besides mutants 6 and 11:

::

    survivor 28 (all): pme_slots.sv:763: u_slots.round_valid stuck at 0 in 'round_valid && !flip'
    survivor 105 (control): pme_slots.sv:1225: 'record_read_slot == 6'(s)' inverted, in the logic of
      u_slots.deadline_q

No bench test ran THRESHOLD 0, where re-copy rounds with an empty row arise, and none read an abort record
while other pages waited out SETTLE.
Two new checks followed, each seen failing on a copy of the RTL with its mutant and passing on revision D's:
threshold_zero (THRESHOLD 0, pages with and without host writes) in the converge run, and settle waits with
abort records read inside them, with SETTLE at 500, in abort_dependent:

::

    m28:  check threshold_zero: page 0100101 (migration 0) not remapped 2933 cycles after its push was
      taken at 167: ACTIVE, 64 lines read, the last at cycle 551, THRESHOLD 0 ...
    m105: check settle_wait: page 0104848 (migration 81): read at cycle 19049, 302 cycles after its push
      was taken at 18747, SETTLE is 500

The errors test lost its eight filler aborts, whose unread records now keep their slots, and
short_round_fast took more pages, so that it also fails on revision C's RTL in the four-state simulator
(4.0002; the sign-off simulator reads 4.0000 there). On commit 16856ce, ``signoff run --only
lock,design,bench,mutants,coverage`` then passed, with coverage 99.60% of lines and 99.08% of branches and
mutants 28 of 30 (3 set aside) and 19 of 20. Mutant 28 is caught, but mutant 105 survives the sign-off
command's mutation run, although the new checks fail on a hand copy of it in the four-state simulator:

::

    survivor 105 (control): pme_slots.sv:1225: 'record_read_slot == 6'(s)' inverted, in the logic of
      u_slots.deadline_q

Fabric latency and the copy rate
--------------------------------

A probe of the bench, kept outside the tree, ran the short-round window (43 slots busy, 320 pages, host writes
on both ports in half the cycles, 80% of them to pages in slots, remap_ready high in half the cycles) on
revision D's RTL with the read and write latencies, THRESHOLD and the lines written per page given as
arguments. Each latency below is the sum of the mean read and write latencies. The runs at 710, 850, 1,010,
1,170 and 1,330 cycles took ranges of 80 cycles for reads and 60 for writes (480 to 560 and 300 to 360 at
850), and the others spread each latency over a quarter of its mean:

==========  =============  =================================================
THRESHOLD   Lines written  Cycles a line at read plus write latency
==========  =============  =================================================
4           6              4.0000 at 400, 600, 700, 800, 850 and 900;
                           4.0030 at 950; 4.128 at 1,010; 4.71 at 1,170;
                           5.32 at 1,330
4           10, 16         4.0000 at 850; 4.0000 at 900 (16 lines)
4           3              4.0000 at 710 (no re-copy round); 4.127 at 1,010
2           3              4.0000 at 40, 100, 300, 500 and 600; 4.0059 at 200,
                           4.0101 at 400, 4.0229 at 700
1           2              4.0000 at 100; 4.0032 at 200
2           4              4.0000 at 200
==========  =============  =================================================

At 850 cycles with six lines revision C's RTL gave 4.0000 too. With six lines or more a round the copy
buffer sets the limit, about 1,000 cycles. With two or three lines a round the engine waits at times from
200 cycles on, in gaps of about 60 cycles with every slot in use, and the figures do not grow steadily with
the latency. The plan's Copy pipeline now states both ranges.

Not run: the full sign-off of these layouts, which run 32 gives for the layout of the final sources.
