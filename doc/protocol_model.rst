OSUNA-PME protocol models
=========================

The engine copies a page while the host keeps writing it, so its main hazard is a lost write: a write
that commits in the fabric after its line was copied for the last time, a mark that lands in a row that
is never read, or a write that slips past the hold and goes to the old frame. We check the ordering
rules that prevent this with two small Murphi models before the slot, snoop and quiesce RTL is written.
``model/protocol.m`` holds the messages of pre-copy, hold and remap. ``model/mark_pipeline.m`` holds the
snoop mark pipeline cycle by cycle, with the bitmap rows, the fresh flags and checked acceptance. The
method is the pre-copy of Live Migration of FPGA Applications, sections 3.2.1, 3.3.5 and 3.3.6, with
the dirty table split by round parity.

Both models are checked with rumur (the Debian package). ``make model``, or ``model/run.sh`` alone,
generates the C verifier of each model, compiles it with ``cc -O2 -mcx16`` and runs it with four threads
in ``build/model/``. The script then clears each design switch of a model in a copy, one at a time, and
requires that run to fail with the expected message. It fails when a correct configuration reports an
error or does not finish within 300 s, and when a broken one does not fail. Logs and traces are in
``build/model/NAME.log`` and a summary in ``build/model/summary.txt``.

Protocol model
--------------

Two slots each migrate their own page of two lines, and both may be held at once, as in the block, which
holds up to HOLDS pages. The host writes through two snoop ports, and a
fabric commits host writes and completes copy reads and writes in any order. Data are version numbers.
Version 1 is the page's initial contents, each accepted write to a line takes the next number, and 0 is
a destination line that was never written.

=================  ========================================================================================
Message            How the model treats it
=================  ========================================================================================
host write         Presented at a port. It is accepted at once unless its page is held, in which case it
                   waits at the port. At acceptance it is translated with the mapping then in force, and it
                   needs a mark if its tag is live.
mark               Sets the line in one parity's rows, either the parity at acceptance or, if the slot has
                   flipped since, the new one, because the parity is encoded a little after acceptance.
commit             Writes the version into the source line (the destination line after the remap), at any
                   later time.
settle             Ends only when every write accepted before it began is marked and committed. It begins
                   when the tag goes live, at each parity flip and at the hold.
copy read          Issued by the engine for the lowest line left in the round. Its response samples the
                   source line.
copy write         Its response puts the sampled version into the destination line.
round barrier      The last issue flips the parity and clears the new parity's rows (the fresh flags). The
                   slot then waits for zero counters and the settle, and reads the finished parity's rows.
hold to release    Hold (both slots may be held at once), settle, drain, final copy of the lines in both parities,
                   write responses, remap offered, remap handshake. The handshake switches the mapping and
                   releases the hold in the same step, so a held write is accepted after it.
error              One read or write error response. The slot aborts, its hold ends, no remap is sent,
                   returning reads free their entries, and the slot is done when its counters are zero.
=================  ========================================================================================

A response that the slot's state does not expect, or a mark for a page whose tag has left the match, is
an error. The engine serves one slot's round at a time, and a held slot's final copy goes first. Which
slot past its barrier goes next is left free, so every order is checked, the plan's oldest-first among
them.

Mark pipeline model
-------------------

One rule is one clock edge. Each port has its presented request, its ready flop, and the port, compare
and encode registers. The four bitmap macros are rows by port, parity and slot, next to the eight fresh
flags of the two slots. Each slot goes through idle, round, barrier, hold wait, hold, remap and done.
The copy engine is not in this model, so a round ends at any cycle. The scanner reads the finished
parity's rows in the SETTLE-th cycle after the flip, and the final read takes both parities in the
SETTLE-th cycle of the hold. The remap handshake comes at any later cycle. During a hold both ports use
checked acceptance as the plan gives it. The host may also write a page that has no slot, which must
pass at one write every two cycles.

A row's contents are left undefined while its fresh flag is clear, since they must never matter, and
reading an undefined row is an error. This keeps the state count small and catches any read that would
return stale bits.

================================  ===================  ===================================================
Size                              Protocol model       Mark pipeline model
================================  ===================  ===================================================
slots, one page each              2                    2
lines per page                    2                    2
snoop ports                       2                    2, plus writes to a page with no slot
host writes in one run            2                    2
buffer entries                    2 per slot           none
error responses                   1                    none
ROUND_LIMIT (re-copy rounds)      2                    1
THRESHOLD                         1                    1
SETTLE                            ordering only        4 cycles
================================  ===================  ===================================================

What the models check
---------------------

=======================  ===========================================  =========================================
Property                 Protocol model                               Mark pipeline model
=======================  ===========================================  =========================================
no accepted write lost   At the remap handshake every destination     Every write accepted while its tag is
                         line holds the latest accepted version, the  live is in the rows that the scanner or
                         source holds it too, and no write is in      the final read takes. A compare never
                         flight. After the remap a quiet page's       misses a live tag, no mark is cleared by
                         destination holds the latest version, and    a flip or overwritten by a full mask,
                         after an abort its source does.              and none is still in the pipeline at the
                                                                      final read.
order                    A copy write never puts an older version     Not applicable.
                         into a destination line than it holds.
hold                     A page in settle, drain or final copy is     No write to a held page is accepted,
                         held.                                        and a write to a page that is not held
                                                                      is refused for one cycle at most.
unexpected messages      Copy responses for a slot with nothing       A row read after its flag is set and
                         outstanding, marks for a page whose tag has  before its first mark is written.
                         left.
deadlock                 No state without a next step except when     From every state every slot can still
                         every page has finished. From every state    finish and every presented write can
                         every page can still remap or abort          still be accepted (liveness).
                         (liveness).
=======================  ===========================================  =========================================

What the models leave out
-------------------------

The protocol model has no cycle timing. The settle is an ordering condition, so it stands for any SETTLE
that covers the fabric's commit delay. It leaves out AXI IDs, bursts and read beat interleaving (design
review R2), the sharing of the 256 buffer entries between slots, poison, the descriptor queue, resets
(R5) and the AXI4-Lite side (R7). A slot is never taken by a second page, so the case of an aborted
page's late responses reaching a new page (R6) is covered only in part, by the rule that the slot stays
allocated until its counters are zero. The two slots always hold different pages in different frames,
which the descriptor queue's ordering rule guarantees, so two migrations of one page are not modelled.
The settle is taken to cover the fabric's commit delay, which the block cannot observe. It is the settle
interval in use, the larger of SETTLE and the floor in SETTLE_MIN: the parameter of 8 cycles in the frozen
RTL, and in release 1.3 a register that firmware sets to 8 or 512 cycles. At most one host write per line is
in flight, which assumes that
the fabric commits writes to one address in order. THRESHOLD is 1, so every dirty line leads to a round
until ROUND_LIMIT.

The mark pipeline model leaves out the copy engine and the fabric. The barrier passes exactly SETTLE
cycles after the flip, which is the earliest that the real barrier can pass. SETTLE is 4 rather than 64,
the worst case that still passes (see the decisions below). A larger SETTLE only moves the reads later,
after which no mark can reach those rows. A finished slot is not taken again, and aborts and resets are
not in this model. In the design each wait takes the interval in use when it begins and keeps it, so a write
to SETTLE or to the floor never shortens a wait in progress, and each wait of the model stands for one such
wait with its own interval. The models do not vary the interval from one wait to the next.

Both models allow two host writes in a run. With three writes, both still pass, but the liveness pass of
rumur, which runs on one thread, makes them too slow for routine use (see the results).

Decisions for the specification
-------------------------------

These points were open in the plan, or were fixed there without a check. Each is needed for the models
to pass.

1. SETTLE must cover both marks and commits of the writes accepted before the settle began. It must be
   at least the fabric's longest delay from accepting a host write to committing it, and at least 4
   cycles for the mark pipeline. The hold case sets this bound. A write accepted in the last cycle before
   the hold is written into its row at the edge that ends the third cycle of the hold, so the final read
   may come in the fourth cycle at the earliest. With SETTLE at 3 the model fails. After a flip the
   pipeline alone needs 2 cycles, because only writes encoded up to the flip cycle go to the old rows.
   The plan's smallest settle interval, 8, covers both, and it is a floor that no write can lower: with
   SETTLE and the floor register of release 1.3 both written 0, the interval in use stays 8 (design
   review E4).
2. The encode stage reads and sets the fresh flag in the same cycle, so a second mark to the row in the
   next cycle writes one bit. Setting the flag at the macro write loses the first mark (counterexample
   5 below).
3. The flag of the new parity is cleared at the flip edge, and all four flags of a slot when a page takes
   it. The finished parity's flags stay set until the slot flips back, so the scanner and the final copy
   can read those rows.
4. The fresh flag is set one cycle before the first mark reaches the macro, and in that cycle the row
   still holds bits from two rounds earlier. Only the scanner and the final copy read rows, and only
   after SETTLE. A status or debug read of the rows would have to meet the same rule.
5. The model takes a macro read in the cycle of a write to the same row as returning the old contents.
   The design never depends on it, since no row is written after SETTLE has passed.
6. The parity of a mark is the slot's parity in the encode cycle. Writes accepted in the two cycles
   before the flip edge are marked in the new parity. Both models show that this is safe, since the new
   rows are read after the next settle.
7. The final copy takes both parities of both ports, as the plan states. No mark reaches the finished
   parity after its barrier, so this is the finished round's lines plus every line written since its
   flip, up to the hold.
8. The ready flops switch to checked acceptance at the edge that sets the hold register, which means
   they are computed from the hold's next value. Computed from its present value, ready is high in the
   first cycle of the hold and a write to the held page is accepted (counterexample 6).
9. The hold ends and the tag leaves the snoop match at the edge of the remap handshake, so a held write
   is accepted in the next cycle at the earliest, is not marked, and goes to the destination. Releasing
   it any earlier loses the write (counterexample 3).
10. After an abort the tag leaves the match. Marks of writes accepted before it still land in the
    aborted slot's rows, which are never read. Copy writes already issued may still land in the
    destination, which is harmless since no remap is sent, and a held write then goes to the source.
11. Which slot past its barrier takes the engine next does not matter for correctness. The oldest-first
    order of the plan matters only for throughput.
12. A copy response for a slot with no outstanding read or write, and a mark for a slot whose tag has
    left, are errors in the models. The testbench asserts that the slot counters never underflow.

Results
-------

The table comes from one run of ``model/run.sh`` with rumur 2025.02.02, four threads for the correct
configurations and one thread for the broken ones (one thread gives the shortest trace). Times are the
verifier's wall-clock time without the compile, on a 15-core machine that other jobs also use. The
whole script takes about three minutes, most of it compiling the eight verifiers.

==================================  ==========================  =========  ========  =========================
Run                                 Switch cleared              States     Time (s)  Result
==================================  ==========================  =========  ========  =========================
protocol                            none                        464,487    32.0      pass
mark_pipeline                       none                        233,711    45.1      pass
protocol_no_round_barrier           ROUND_BARRIER               299,900    10.6      fails as expected
protocol_no_start_settle            START_SETTLE                213,733    8.5       fails as expected
protocol_release_before_remap       RELEASE_AFTER_REMAP         119,614    3.8       fails as expected
mark_pipeline_scan_before_settle    SCAN_AFTER_SETTLE           28,320     1.2       fails as expected
mark_pipeline_fresh_at_write        FRESH_AT_ENCODE             150,264    9.5       fails as expected
mark_pipeline_ready_after_hold      READY_AT_HOLD_EDGE          100,180    5.7       fails as expected
==================================  ==========================  =========  ========  =========================

The following runs were made once by hand, on copies of the models with one constant changed. They are
not part of ``model/run.sh``.

=====================================  =========  ========  ================================================
Change                                 States     Time (s)  Result
=====================================  =========  ========  ================================================
protocol, three host writes            5,358,222  342       pass (search 62 s, the rest liveness)
mark pipeline, three host writes       3,175,602  871       pass (search 56 s, the rest liveness)
mark pipeline, SETTLE 8                575,102    178       pass (search 9 s, the rest liveness)
mark pipeline, scan in the second      121,334    20.5      pass
cycle after the flip
mark pipeline, SETTLE 3                110,517    6.1       fails: row read before its first mark of the
                                                            round was written (final read in the third
                                                            cycle of the hold)
=====================================  =========  ========  ================================================

Counterexamples as bench scenarios
----------------------------------

Each broken configuration gives a trace, and each trace becomes a testbench test. The protocol traces
have no cycles, so their scenarios give the order of events that the fabric model of the testbench must
produce. In the pipeline traces, cycle *n* is the cycle after the *n*-th clock edge of the trace, and
the host's requests are those presented in that cycle.

1. No round barrier (``ROUND_BARRIER``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "stale copy landed after a fresher one". A page goes live, and a host write to line 0 is
accepted and marked in parity 0 but does not commit yet. The first pass issues the reads of lines 0 and
1, and the last issue flips the parity. Without a barrier the rows are read at once, and line 0 is
dirty. The first pass's read of line 0 returns the old data (version 1), and then the write commits.
The second round reads line 0 while the first round's copy write of line 0 is still outstanding, gets
version 2, and its copy write lands first. The first round's copy write with version 1 lands after it,
and the destination goes back to the old data.

Bench test: a host write to a line is accepted just before the first pass reads that line, and the
fabric commits it late (within SETTLE). The fabric holds back the first pass's copy write of that line
(its W data or its B response) until the line could be copied again. The checker compares the
destination line by line at the remap, and asserts that no line read of a slot is issued while a copy of
the same slot from the previous round is outstanding. This is the late_commit run of the plan, and it
also covers the case in which the second round reads the line before the commit.

2. No settle before the first pass (``START_SETTLE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "destination line stale at the remap". A host write to line 0 is accepted while the page
is not yet live, so it is not marked, and it has not committed. The tag goes live and the first pass
starts at once, reading line 0 before the commit. The round finds no dirty line, the page is held and
finished with an empty final copy, and the remap goes out with the old line 0.

Bench test: push a descriptor, and have the host write a line of that page in the cycle before the page
goes live (the cycle in which the queue head is assigned). The fabric commits the write SETTLE minus a
few cycles later. The checker asserts that the first read of the page is issued at least SETTLE cycles
after the page went live, and compares the destination at the remap.

3. Release before the remap handshake (``RELEASE_AFTER_REMAP``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "accepted write still in flight at the remap". A page goes through its first pass, finds
no dirty line, and is held, settled, drained and finished. The hold is released when the remap is
offered. A host write to line 0 is then accepted, translated with the old mapping and sent to the
source, and it is still in flight when the remap handshake happens, so it is lost.

Bench test: the translation block holds ``remap_ready`` low for 20 cycles after ``remap_valid`` rises.
The host presents a write to the held page on port 0 from the start of the hold, and again in every
cycle during the remap offer. The checker asserts that ``snoop0_ready`` stays low for that write until
the cycle after the remap handshake, and that the write reaches the destination frame.

4. Rows read before the pipeline drains (``SCAN_AFTER_SETTLE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "row read before its first mark of the round was written". The scanner reads the finished
rows in the first cycle after the flip.

=====  ==========================================================================================
Cycle  Event
=====  ==========================================================================================
1      Port 1 accepts a write to line 0 of slot 0's page. The tag goes live at the end of the
       cycle.
2      Compare: the tag is live, so the write hits.
3      Encode: parity 0, fresh flag clear, so a full mask, and the flag is set. The round's last
       issue flips the parity to 1 at the end of the cycle.
4      The mark is written into row 0 of u_bitmap_p1_r0. In the same cycle the scanner reads the
       row, finds the flag set and gets the contents of two rounds earlier, without line 0.
=====  ==========================================================================================

Bench test: set SETTLE to its smallest value, and have the host write a clean line of the page on
port 1 in each of the last four cycles before a round's last issue (its flip), with no other writes
to the page in that round. The write accepted two cycles before the flip is the last one marked in the
finished rows. The checker asserts that the next round copies every one of those lines, and compares
the destination at the remap.

5. Fresh flag set at the macro write (``FRESH_AT_ENCODE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "accepted write lost: its line is not in the rows read".

=====  ==========================================================================================
Cycle  Event
=====  ==========================================================================================
1      Slot 0's page is live. Port 1 accepts a write to line 0.
2      Port 1 accepts a write to line 1.
3      Line 0 is encoded: flag clear, full mask.
4      Line 1 is encoded. The flag is still clear, because it is set only by the macro write at
       the end of this cycle, so line 1 also gets a full mask. Line 0 is written (row = line 0).
       The round ends and the parity flips to 1 at the end of the cycle.
5      Line 1 is written with a full mask (row = line 1), which erases line 0.
8      The scanner reads the finished rows and finds only line 1.
=====  ==========================================================================================

Bench test: after the first pass has read lines 3 and 4 of a page, the host writes line 3 and then
line 4 on port 1 in two consecutive cycles, as the first marks of the round, and no other line of the
page. The checker asserts that the next round copies both lines, and compares the destination at the
remap. The same pair is run right after a flip and on port 0.

6. Ready switched one cycle after the hold (``READY_AT_HOLD_EDGE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rumur reports "write to the held page accepted".

=====  ==========================================================================================
Cycle  Event
=====  ==========================================================================================
1      Slot 1's page goes live. Its round ends at the end of the cycle and the parity flips.
5      The scanner reads the finished rows (the fourth cycle after the flip). No line is dirty,
       so the slot asks for quiesce.
6      The hold register is set at the end of the cycle.
7      The host presents a write to line 0 of the held page on port 1. Ready was computed from
       the hold register before it was set, so it is high and the write is accepted. With the
       model's SETTLE of 4 its mark would land at the end of cycle 10, after the final read in
       cycle 10.
=====  ==========================================================================================

Bench test: the host presents a write to the page that is about to be held on port 1 in every cycle
from before the hold until the remap, each new request as soon as the last one is taken. The checker
asserts that no write to that page is accepted from the first cycle of the hold until the cycle after
the remap handshake, that writes to other pages on port 0 pass at one every two cycles meanwhile, and
compares the destination at the remap.
