OSUNA-PME plan
==============

OSUNA-PME is the page migration engine of a CXL tiered-memory expander. It moves 4 KB pages between the DDR5
tier and the dense tier while the host goes on writing them, and hands the new mapping to the translation
block when a page is done. We use pre-copy as in Live Migration of FPGA Applications, section 3.2.1. A first
pass copies the whole page while it stays in use, re-copy rounds copy only the lines written in the meantime,
and when few are left the page's writes are held for a short final copy and the remap.

Written lines are found the way the write snooper and the dirty bit table of that work find written pages
(sections 3.3.5 and 3.3.6). Two snoop ports watch the host write-request channels, and each accepted write to
a page in flight marks its line in a double-buffered bitmap, one half for the round being collected and one
for the round being copied. Our bitmap differs in three ways. It tracks the 64 lines of each page in flight
rather than the pages of a whole memory. It has a pair of tables for each snoop port, so that marks never
wait. A row is reset by a flag when its round starts instead of being cleared as it is read.

The block is closed on ASAP7 at 1.1 GHz (0.909 ns at the slow corner) as one flat level of about 48,000
placed cells and ten SRAM macros. It stays flat because one sign-off run of that size fits the machine, no
unit repeats, and the 544-bit feedthrough would cross any partition anyway. What is seen at the ports and
registers is specified in OSUNA-PME interface, and this document gives the inside, the floorplan and the
clocking.

Operation
---------

A page from descriptor to remap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. **Descriptor.** Software writes the host page tag (28 bits, host address bits 39:12) and the source and
   destination frames (36 bits each), and pushes them into the descriptor queue, which holds 128.
2. **Slot.** While CTRL[0] is set, the queue head goes to the lowest free slot. The slot table loads the
   frames, the snoop match loads the tag, and the page is live from the next cycle. The head waits while a
   slot that is not free holds its page or one of its frames (see `Descriptor order`_). From then on every host
   write to the page marks its line.
3. **Settle.** The first pass waits SETTLE cycles (64 after reset, never fewer than SETTLE_MIN). A write accepted just
   before the page went live was not marked, so it must have committed in the fabric before we read its line.
4. **First pass.** Round 0 copies all 64 lines, one every four cycles, which takes 256 cycles when the engine
   is free. Marks of this round go to the rows of the slot's current parity.
5. **Round barrier.** When the round's last read has been issued, the slot's parity flips and new marks go
   to the other rows. The slot then waits until its read and write counters are zero and SETTLE cycles have
   passed since the flip. Only then are the finished round's rows read from both ports, ORed and counted.
6. **Decision.** If the count is under THRESHOLD, or ROUND_LIMIT re-copy rounds have run, the slot asks for
   quiesce. Otherwise the next round copies just the counted lines and ends at a barrier of its own.
7. **Quiesce.** The page is finished in the order hold, settle, drain, final copy, remap and release.

The round barrier answers two faults found in the design review (R1). Take a round whose last read issues at
cycle 1,008, and a host write to line 9 accepted at cycle 1,004. The write is marked at 1,008 in the
finished round's rows, but the fabric commits it only at 1,046. Without the barrier the next round could read
line 9 at about 1,016, copy the old data, and nothing would mark the line again. Besides, the two rounds'
copies of line 9 travel under different AXI IDs and may complete in either order, so the stale one could
land last. With the barrier the rows are read at 1,008 + SETTLE at the earliest, after the commit, and no
line of the slot is in flight when the next round starts. This holds as long as SETTLE covers the fabric's
longest delay from accepting a host write to committing it, and integration must program it so.

Quiesce
~~~~~~~

Quiesce runs for up to HOLDS pages at once (4 in this block), each in a context of its own with the held
tag, the slot, a settle timer and the drain and remap state. A slot that asks for quiesce takes the first
free context.

1. **Hold.** Both snoop ports switch to checked acceptance (see `Scheduler and hold rate`_), and writes to
   the held page wait at the port.
2. **Settle.** SETTLE cycles pass, so that writes accepted before the hold have reached the bitmap and
   committed in the fabric.
3. **Drain.** The slot's read and write counters must reach zero. They are already zero after the round
   barrier, so this step is short.
4. **Final copy.** The rows of both parities from both ports are ORed, which gives every line written since
   the last round began, and those lines are copied at the highest priority. We wait for their write
   responses.
5. **Remap.** The remap update (tag and destination frame) is offered and kept until the translation block
   takes it.
6. **Release.** In the cycle after the remap handshake the tag leaves the snoop match and the held writes are
   accepted, so a released write is translated with the new mapping. A completion record is written and the
   slot is freed.

A hold therefore lasts about SETTLE, plus four cycles for each final line, plus one read and write latency of
the fabric. With SETTLE at 64, three final lines and a fabric round trip of 150 cycles, that is about
64 + 12 + 150 = 226 cycles, or 205 ns. With SETTLE at 300, eight final lines and a round trip of 600 cycles,
which the copy buffer allows, it is 300 + 32 + 600 = 932 cycles.

The final copies of the held pages share the engine, one at a time, and their remaps share the remap port,
one at a time. Each context releases its own hold in the cycle after its own remap handshake.

Abort
~~~~~

An SLVERR or DECERR response aborts the page whose slot is in its ID. The page stops being live, its hold
ends, no remap is sent, and its completion record carries the response code. The error takes three cycles
to leave the copy engine. A line already handed to the copy engine is still presented on AR, and AXI
does not allow a presented AR to be withdrawn. The bounds on that last AR and on the end of the
hold, their order when several slots fail together, and the time of the record are given in OSUNA-PME
interface, Errors. The slot stays allocated until its counters reach zero (design review R6) and one
settle interval has passed since the error, because a line issued in the cycles just before the error
reaches the counters two cycles later. Reads of the aborted slot that still return free their buffer
entries without a write, lines not yet written are dropped in their turn on the write channel, and later
errors of the slot are ignored. Only then can a new page take the slot, so none of the old page's
responses can reach it.

Descriptor order
~~~~~~~~~~~~~~~~

Software may queue moves that depend on each other, such as page P from frame F1 to F2 and then back to F1.
Run side by side, the second would read F2 before the first has filled it and write F1 while F1 is still
P's live frame, and a host write to P would match two tags of which only one is marked. So the queue head
is assigned only when no slot that is not free holds its page, or a source or destination frame equal to
its source or destination frame. The head waits otherwise, and so does every descriptor behind it.

The check walks the slots one a cycle, reading each slot's state, tag and frames through registered
multiplexers, and compares them with the head in the next cycle. The head is assigned after a whole sweep
without a conflict. Only an assignment can make a free slot busy, and an assignment starts a new sweep, so
a sweep never misses a slot. Assignments are therefore at least SLOTS cycles apart, far less than the 256
cycles that each page takes in the engine.

An aborted page is still mapped to its source frame, and its destination holds only the lines copied before
the error, so a descriptor queued behind it that names the same page or one of its frames must not run, and
software must learn that it did not (design review G1). The rule is given in OSUNA-PME interface, Descriptors
and slots. When the record of an aborted page enters the completion FIFO, its slot goes to an unread state
instead of freeing. The FIFO keeps each record's slot number beside it, and a read of COMPLETE that returns an
abort record names that slot to the slot table in the next cycle. An unread slot then frees at once if no
descriptor is left queued after that cycle's assignment, and otherwise goes to a kept state. Software learns
of an abort only by reading its record, so the dependency ends with an event that it sees: a move pushed
before that read is skipped, and one pushed after it runs (design review G7). Unread and kept slots are not
live, but the walk still compares their page and frames with the head. A head that overlaps either is skipped:
it takes the lowest free slot as an assignment does, but the slot goes straight to the finished state with the
aborted bit set and response code 00, so the page never goes live and no line is read. Its slot is then held
in the same way, so skips chain.

A kept slot frees when the last descriptor pushed before its record was read has left the queue. The slot
table counts the descriptors that leave the queue, modulo 128, and at the read a kept slot stores the
position of that last descriptor in its deadline field, which it no longer needs. The scan sets the slot's
expired flag once that descriptor is at the head, and the slot frees in the cycle in which the head is
assigned or skipped. Assignments are at least SLOTS cycles apart and the scan passes each slot every six
cycles, so the flag is always set in time, and a descriptor pushed after the read never meets the kept
slot. Where that descriptor is already the head at the read, the flag is set with the read. A push reaches
the queue's count two cycles after it executes, and the register file executes at most one command a lite
cycle, so a push executed before the read is always counted and one executed after it never is.

A head that overlaps both a held slot and a busy one waits for the busy slot first, so that a page's
records keep their push order (design review G6). Unread and kept slots take slots that assignments need,
and with every slot held this way no slot can free before the head leaves (design review G4). The table
detects that state, no free slot and none in use for three cycles, frees every kept slot and skips each
descriptor queued at that moment, which is what the kept slots were for. Unread slots stay, since a
descriptor pushed after that moment and before the read must still meet them. The completion FIFO holds 8
records, so at most 8 slots are unread and the escape frees at least SLOTS - 8.

Settle interval and the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine drains its own reads and writes by counter, but it has no view of when the fabric commits a host
write. Every use of SETTLE assumes that a host write accepted at a snoop port has committed SETTLE cycles
later, in the sense given in OSUNA-PME interface, Settle interval. The requirements give only a lower bound
for the commit (after the mark, five cycles), so the upper bound must come from the fabric's specification
at integration. The block takes it as a floor under the settle interval and never lets the interval act
shorter, whatever software writes. In the frozen RTL the floor is the parameter SETTLE_MIN (8 cycles).
Release 1.3 makes it a register field that firmware sets, on the spares of the ECO database
(`Settle floor`_). A fabric that has no such bound would need commit indications at the snoop ports, which
this block does not have.

Units
-----

==========================  ===============  =============  =====================================================
Unit                        Module           Instance       Contents
==========================  ===============  =============  =====================================================
Snoop match                 pme_snoop_match  u_snoop        two port registers, SLOTS page tags, one-cycle
                                                            compare of both ports against every tag, checked
                                                            acceptance during a hold
Bitmap control and scanner  pme_bitmap       u_bitmap       four bitmap macros (u_bitmap_p0_r0, u_bitmap_p0_r1,
                                                            u_bitmap_p1_r0, u_bitmap_p1_r1, by port and parity),
                                                            256 fresh flags, row reads, dirty count, next dirty
                                                            line
Slot table and scheduler    pme_slots        u_slots        frames, round, parity and state of each slot, settle
                                                            timing, round barrier and decision, priority choice
                                                            of the next round
Copy engine                 pme_copy         u_copy         AXI4 master, copy buffer (u_buffer0 to u_buffer3),
                                                            metadata macro (u_meta), entry allocation, read and
                                                            write counters of each slot, poison
Quiesce and remap           pme_quiesce      u_quiesce      hold, settle, drain and final-copy sequence, remap
                                                            port
Descriptor queue            pme_queue        u_queue        descriptor macro (u_ram), push from the register
                                                            file, pop to a slot
Register file               pme_regs         u_regs         registers, completion FIFO of 8 records, page
                                                            counters and interrupt status, in the core domain
AXI4-Lite slave             pme_lite_port    u_lite         AXI4-Lite slave, irq flop, lite phase flop and
                                                            command toggle, in the lite domain
Feedthrough                 pme_feedthrough  u_feedthrough  544 bits through two register stages, stage1_q and
                                                            stage2_q
==========================  ===============  =============  =====================================================

SRAMs, clock gates and synchronizers sit behind wrappers (pme_copy_ram, pme_queue_ram, pme_meta_ram,
pme_bitmap_ram, pme_clock_gate, pme_sync and pme_reset_sync). The macro inside every SRAM wrapper is named
u_macro, so the layout scripts find each macro by its master name and a path ending in ``/u_macro``. Every
unit is reset synchronously from a flop in pme_reset_sync, and data-path registers that need no reset have
none.

Memories
--------

================  =================  ===============================  =====  ============  =======================
Memory            Macro              Instances                        Count  Size (um)     Area (um2)
================  =================  ===============================  =====  ============  =======================
Dirty bitmap      fakeregfile_64x64  u_bitmap/u_bitmap_pP_rR/u_macro  4      8.36 x 28.0   4 x 234.08 = 936.32
Copy buffer       fakeram_256x128    u_copy/u_bufferK/u_macro         4      16.72 x 84.0  4 x 1,404.48 = 5,617.92
Buffer metadata   fakeram7_256x32    u_copy/u_meta/u_macro            1      8.36 x 42.0   351.12
Descriptor queue  fakeram_256x64     u_queue/u_ram/u_macro            1      16.72 x 42.0  702.24
Total                                                                 10                   7,607.6
================  =================  ===============================  =====  ============  =======================

A bitmap row is a slot and a bit is a line, so each macro has 64 rows whatever SLOTS is. The write port is
used by marks only and the read port by the scanner. Copy buffer macro k holds bits 128k+127 to 128k of each
512-bit line, so the four together hold 256 lines (16 KB). The metadata macro keeps the slot, the line and a
final-copy flag of each buffer entry. It is written when the read is issued and read when the write is
issued. The descriptor macro holds 128 descriptors of two words, {source frame, tag} and {28'b0, destination
frame}.

All four macro types have typical-only views. Timing uses them with a 10% derate, so a clock-to-output of
218 ps is taken as 240 ps, and every figure that rests on them is an estimate. The project writes its own
simulation models from the LEF and Liberty pins, since the kit's register-file model has other ports. In
shift mode every macro's enables are held off by scan_en.

Size
----

The size is set mainly by SLOTS. A slot holds about 140 flops, which are the tag (28), the two frames (72),
four fresh flags, and the round, parity, state, settle timing and counters (about 36). At the planned 64
slots that is 64 x 140 = 8,960 of the roughly 13,000 flops. The tags (1,792) sit in the snoop match and the
fresh flags (256) in the bitmap control, which leaves about 6,900 flops, or about 3,900 um2, for the slot
table, the largest logic in the block. The other large group is the feedthrough with 2 x 544 = 1,088 flops.
The number of pages in flight follows SLOTS, but copy throughput does not.

The cell area of about 7,400 um2 used for the outline is an estimate. About 4,700 um2 of it is 13,000 scan
flops at 0.36 um2 each (SDFHx1), and the rest is about 35,000 smaller cells.

The cell count is taken at the first synthesis, which is always at full size, and SLOTS is then set to the
value between 40 and 64 that comes nearest 48,000 placed cells. Each synthesis that decides SLOTS adds a row
below.

=================  =====  ============  ============  ============================================
Stage              SLOTS  Flops         Placed cells  Basis
=================  =====  ============  ============  ============================================
Plan               64     about 13,000  about 48,000  estimate from 140 flops a slot
First synthesis    64     17,174        59,201        run 01, synthesis of 53,855 cells
Sizing             46                   48,844        run 02
Sizing             45                   47,248        run 02
Chosen             45     13,890        47,369        run 03, commit 39df84c, flow's pinned threads
Resizing           44     14,016        49,045        run 05, hold contexts and order check added
Resizing           43     13,843        48,518        run 05
Resizing           42     13,670        46,891        run 05
=================  =====  ============  ============  ============================================

The first synthesis came to about 4,200 more flops than planned. The copy engine alone holds about 5,000
(poison, per-slot frame bits and line counters, and the 256-bit data registers), against the plan's 4,000
for all logic outside the slot table. A slot costs about 535 synthesized and 590 placed cells, so 45 slots
came nearest 48,000 placed cells, and SLOTS was 45. The four hold contexts and the descriptor order check
of the second design review then added about 1,700 synthesized cells, and 45 slots would place about
49,200. Placed again at 42 to 44 slots, 43 comes nearest 48,000, so SLOTS is now 43, within the range that
the architects accept, and 43 pages can be in flight at once. Copy throughput does not depend on it.

Mark pipeline
-------------

A snooped write goes through four registered stages.

=====  =======  ================================================================================================
Cycle  Stage    Work
=====  =======  ================================================================================================
0      accept   The request is taken into the port register on the handshake.
1      compare  Its page tag (request bits 39:12) is compared with all SLOTS tags, and the hit vector is
                registered. This is the one-cycle match, a fan-out to 64 tags and a 28-bit compare-and-reduce.
2      encode   The hit vector becomes a slot number. The slot's parity picks the macro and its fresh flag picks
                the mask, and row, data and mask are registered.
3      write    The masked write goes into the bitmap macro of this port and parity.
=====  =======  ================================================================================================

The mark is in the macro at the edge that ends cycle 3, four cycles after acceptance and one inside the
five-cycle limit. Each port has its own pair of macros and takes at most one request a cycle, so a mark
never waits for a write port.

The first mark of a round to a row is written with a full mask, so the row becomes just that line. Later marks
write one bit. The fresh flag of each slot, port and parity records that the row has been written in its
current round. The flags of a slot are cleared when a page takes the slot, and the flag of a parity when the
slot's parity flips to it. A row whose flag is clear reads as zero, so no row is ever cleared. For example,
when slot 5 starts a round on parity 0, the first write on port 1, to line 9, writes row 5 of u_bitmap_p1_r0
with 0x200 under a full mask and sets the flag. A later write to line 12 writes one bit, and the row reads
0x1200. The encode stage updates the flag in the cycle that it builds the mask, so a second mark to the row in
the next cycle already writes one bit.

The scheduler reads a finished round's rows only after this pipeline has drained past the parity flip. A
write encoded before the flip lands in the old rows and one encoded after it in the new rows, and either way
it is marked once. The smallest SETTLE, 8 cycles, is twice the pipeline's length, so the barrier always
covers it.

Copy pipeline
-------------

A line is one AXI4 INCR burst of two 32-byte beats in each direction.

1. **Issue.** The scheduler hands over a line command (slot, line and frames). The copy engine takes at most
   one every four cycles, and only when a buffer entry is free. It allocates the entry, writes the metadata,
   counts the read in the slot's read counter and sends AR with the 14-bit ID {slot, entry} and the address
   {source frame, line, 6'b0}. Slot numbers are 6 bits wide whatever SLOTS is.
2. **Read data.** The ID of each returning beat gives its entry and slot without a lookup. The beat is
   written into its half of the entry as it arrives, beat 0 (RLAST low) into macros 0 and 1 and beat 1
   (RLAST high) into macros 2 and 3, and its RUSER poison is kept with the entry.
3. **Write.** When both beats are in, the entry waits for the write channel. At write issue the metadata
   gives slot and line, which with the slot's destination frame form AWADDR. AW goes out first, and the two
   W beats follow in AW order with WUSER equal to the RUSER of the beat that brought the data.
4. **Response.** The B response frees the entry and counts down the slot's write counter.

Beats are written one at a time because gathering a line first can deadlock the read channel (design review
R2). If beat 0 of ID A sits in a gather register and the fabric then offers beat 0 of ID B, RREADY stays low,
the fabric must hold B, and A's beat 1 can never come. Writing each beat into its own half lets any beat of
any ID be taken. A holding register per macro pair takes a beat that meets a buffer read in the same cycle,
and RREADY comes from a flop that is high only while both holding registers have room.

In each four-cycle line slot the channels and macros are used as follows, so no resource is busy more than
half the time and the holding registers have room to empty.

=====================  ========================================  ===================
Resource               Use per line                              Busy cycles of four
=====================  ========================================  ===================
AR, AW, B              one address or response each              1
R, W                   two beats each                            2
Buffer macros 0 and 1  write of beat 0, read of beat 0 for W     2
Buffer macros 2 and 3  write of beat 1, read of beat 1 for W     2
Metadata macro         write at read issue, read at write issue  2
=====================  ========================================  ===================

One line of 64 bytes every four cycles at 1.1 GHz is 17.6 GB/s each way, and a page of 64 lines takes
64 x 4 = 256 cycles. An entry is held from read issue to write response. At one new line every four cycles
the 256 entries last 256 x 4 = 1,024 cycles (931 ns) before the first one must be free again, so the copy
buffer covers a read plus write latency of up to about a thousand cycles. Up to 256 lines are then in
flight, and two copies of one line never are, because of the round barrier.

The slots give out first where pages re-copy few lines a round. A round starts only once every read and
write of the round before has completed and SETTLE cycles have passed, and a final copy waits for one of
HOLDS hold contexts, so a page that re-copies r lines a round gives the engine r lines once in every read
plus write latency, SETTLE and count, and SLOTS such pages keep the engine busy only while SLOTS x 4 x r
cycles exceed that. The scan, the count and the row read take about 30 cycles, and rounds that end together
take more, so the latency must stay about 30 cycles under SLOTS x 4 x r - SETTLE for rounds of one line and
about 100 under it for longer rounds. With 43 slots and SETTLE 64 the rate holds within these read plus
write latencies:

========================  ===============================  ==================================
Lines re-copied a round   43 x 4 x r - 64 (cycles)          Rate holds under about (cycles)
========================  ===============================  ==================================
1                         108                              80
2                         280                              180
3                         452                              350
4                         624                              520
5                         796                              700
6                         968                              870
7 or more                 1,140 or more                    900, where the copy buffer gives out
========================  ===============================  ==================================

One line a round comes with THRESHOLD 0 or 1 and host writes on one line of a page, and two or three with
THRESHOLD 1 or 2 and writes on few lines. The figures are estimates. The bench holds four cycles a line at
900 cycles with six lines a round, and gives 4.003 cycles a line at 950 and 4.13 at 1,010. With two or three
lines a round it gives up to 4.023 from 200 cycles on (run 31).

Scheduler and hold rate
-----------------------

The engine serves one slot's round at a time, chosen by priority. Final copies of held slots come first,
then the slot that has waited longest past its round barrier or its first settle. Other slots fill the
barrier and settle waits. A round-robin over the slots does not work (design review R3). With 64 slots each
would get one line every 64 x 4 = 256 cycles, a first pass would take 64 x 256 = 16,384 cycles, a page
written once every 256 cycles would never converge, and a final copy would hold writes for about 15 us.

Ready must come from a flop and a held write can only be refused before it is accepted, so during a hold
both ports use checked acceptance. Ready is low in any cycle without a request and in the cycle a request
is first presented, the request (stable while not accepted) is compared at the pins with every held tag,
and ready rises in the next cycle unless it hits. Writes to other pages then pass at one every two cycles
on each port, and outside holds at one a cycle.

Up to HOLDS pages are held at once. With one hold at a time, pages would finish at most one per hold. A page
with r lines re-copied or finally copied keeps the engine busy for 4 x (64 + r) cycles, so the sustained
rate would need holds no longer than that. The hold of 932 cycles in the quiesce example against a page of
64 + 16 + 8 = 88 lines (352 cycles) would give 932 / 88 = 10.6 cycles a line, and more slots would not
help. With HOLDS pages held, a hold of T cycles keeps the engine busy while T is at most HOLDS x 4 x (64 + r).
Every page takes at least 256 cycles, so HOLDS = 4 covers any hold up to 1,024 cycles, which is about the
read plus write latency that the copy buffer covers, plus a short SETTLE. Each context costs about 90 flops
and a 28-bit compare at each port.

A round's row is prepared in a next-round stage. A stage holds the row seven cycles after it picks the
round: the slot's state check, the row read request, the macro read, the OR of the rows, the row load and
its ready flag. A re-copy round has at least THRESHOLD lines, which may be none or one, and a final copy may
have none, one or two, while a round of one line lasts four cycles. Four stages therefore prepare rounds
side by side (design review G8). An idle stage picks at once, one stage a cycle, final copies first, then
rounds set aside, then the ready FIFO. The round that goes next is the oldest held row, with any final copy
ahead of every round. Every row read takes the same seven cycles, so the stages hold their rounds' rows in
the order in which they picked them, and rounds start in the ready FIFO's order, which is the order in which
the scan and the count found their pages ready. With rounds of
one line back to back, each stage is due again sixteen cycles after its last row swap and holds its next
row eight cycles after it, so a row read lost in each stage to an empty row or to a failed state check still
leaves the engine busy. For example, rounds of one line swap in at cycles 100, 104, 108 and 112 from stages
0 to 3. Stage 0 picks again at 101, holds its row at 108 and swaps it in at 116, and its line issues at 119.
Had its row at 108 been empty, it would pick again at 109 and still hold a row at 116.

A row with no line to copy never takes the engine. The bitmap flags an empty row as it loads it. For a final
copy the stage reports the copy done to its hold context, and for a re-copy round (THRESHOLD 0) it flips the
slot's parity and starts its barrier as the end of a round does, in a cycle in which no round ends. The
stage then picks again.

A final copy takes over a round by exchange. In the cycle after a read, or once the engine has stalled,
the final copy's row goes to the scanner, and the rest of the round's row goes back into the final copy's
stage with the round's slot, parity and next line, where it goes next. When the final copy ends, the round
is swapped back in at once, without a new row read. An error reported for the round's slot while it waits
in the stage drops the row, as for any round that a stage holds. The round must have two lines to go. For
example, a round issues line 10 at cycle 1,000 and a one-line final copy is ready. The final copy's line
issues at 1,004 and the round's line 11 at 1,008.

A final copy that finds no idle stage takes the first stage that frees, except that the round prepared last is
set aside for it while the round issuing is not a final copy and has four lines or more to go. The round
prepared last is the round picked last from the resume stack or the ready FIFO, and it is set aside in the
cycle after one of the issuing round's commands, once its row is held, so within about ten cycles of the final
copy's request. The set-aside round's row is dropped, and the round goes to a resume stack of two entries with
its slot and next line, to be read again before any round of the ready FIFO once a stage is free. An error
reported for its slot drops the entry, as it drops a row held in a stage. The final copy then takes the round
issuing over once prepared. Every round still held is older than the one set aside and every round still to be
picked is younger, so the set-aside round keeps its place. A second round set aside before the first is read
again was prepared before it, so the stack gives back the last one first. With both entries taken, a third
final copy waits for the first stage that frees, which comes no later than the end of the round issuing. A
final copy therefore waits for at most a short round issuing, the rounds that start before its row is held,
and holds grow by that wait.

Holding several pages does not lower the snoop rate further. At the sustained rate some page is held
in most cycles even with one context (the design review's R4 found the same), so the ports are in checked
acceptance most of the time either way, at one write every two cycles. A write to a held page blocks its
port until that page's remap, about one hold time. The workload runs measure both figures.

Clocks, resets and modes
------------------------

========  ==================  =======  ========================================================================
Clock     Functional          Shift    Domain
========  ==================  =======  ========================================================================
clk       1.1 GHz (0.909 ns)  200 MHz  everything but the AXI4-Lite slave
lite_clk  550 MHz (1.818 ns)  200 MHz  u_lite, with its reset synchronizer, irq flop and lite phase flop
========  ==================  =======  ========================================================================

lite_clk is clk divided by two outside the block, and both arrive edge-aligned at the pins. The two clocks
are synchronous, so paths between them are timed normally and need no exception. The tightest edge pair
gives each such path one core period, from a lite flop at 0 to a core flop at 0.909 ns, or from a core flop
at 0.909 ns to a lite flop at 1.818 ns. The clock tree balances the lite_clk sinks with the clk sinks.

The core learns the lite phase from a lite-domain flop that toggles every lite cycle (design review R7). It
takes a lite command only in the core cycle after a lite edge, using a toggle handshake, and holds each
response until the lite side has seen it. Without this, a one-lite-cycle push strobe would be seen on two
core edges and queue the descriptor twice, and a one-core-cycle response could fall between lite edges and
never raise RVALID.

A lite reset alone cannot leave a stale response behind. The lite side flips its command toggle at the
handshake, and the core carries the command out in the core cycle after that lite edge, before the reset
can act at the next one, so no command is ever pending across a lite edge. The core's response flops hold
only the answer to the last toggle. While the lite side is in reset it copies the core's toggle into its own
at every edge, so after the release the two toggles match, no command is pending and the response flops
are not read until the next command has overwritten them. The first transfer after the release is taken
as on every port (OSUNA-PME interface, Resets).

The handshake is the lite edge that ends the cycle in which READY is high, and the slave takes the
transfer there only if ARVALID, or AWVALID and WVALID for a write, is still high. A master that resets with
its link can drop VALID after READY has risen, and the slave then goes back to idle with no command sent to
the core (design review G2).

Every lite_clk port is driven and captured by lite_clk flops only, irq included (design review R9). An irq
launched by a core flop at 0.909 ns would have to meet the 910 ps output delay before the lite edge at
1.818 ns, which leaves about -1 ps before clock-to-output and uncertainty, and about -0.12 ns of slack at
the slow corner.

==========  =========================  =========================================================================
Reset       Resets                     Effect when asserted alone
==========  =========================  =========================================================================
rst_n       the core and the AXI4      All migrations and the hold are abandoned, and the queue, slots and
            link                       completion FIFO are emptied. Snoop ready and remap_valid are low, and an
                                       offered remap is withdrawn. The AXI4 master drives every VALID and READY
                                       low. The lite slave stops taking transfers, as given in OSUNA-PME
                                       interface, Resets.
lite_rst_n  the lite slave and the     The AXI4-Lite transfer in progress ends without a response and irq is
            AXI4-Lite link             low. The engine keeps running.
==========  =========================  =========================================================================

Both resets are active low, asserted asynchronously at the pin and released through two flops of their own
clock in pme_reset_sync. Inside, they act synchronously two or three cycles after the pin, so that every flop
can be a scan flop (no ASAP7 scan flop has an asynchronous reset). rst_n is also the reset of the AXI4 link
and lite_rst_n that of the AXI4-Lite link, as AXI has one reset for each interface (design review R5).
Otherwise a core reset in mid-burst would leave a write half sent and responses for IDs that are then
reused, so stale data would land in a new page and a slot counter would wrap. No port accepts a transfer
while the logic behind it is in reset, except an AXI4-Lite transfer whose ready rose in the first cycles
of a core reset, before the slave had seen it (OSUNA-PME interface, Resets).

=====  =======  =========  =====================================================================================
Mode   scan_en  test_mode  Behaviour
=====  =======  =========  =====================================================================================
func   0        0          clk at 1.1 GHz, lite_clk at 550 MHz
shift  1        1          both clocks at 200 MHz, macro enables held off, clock gates pass the clock
=====  =======  =========  =====================================================================================

Scan
----

Full scan uses 16 chains on scan_in[15:0] and scan_out[15:0]. Chains 0 to 14 hold the clk domain and chain 15
the lite_clk domain alone, so no chain mixes clocks. With about 13,000 flops the core chains hold about 860
each and chain 15 a little over a hundred, so a load at 200 MHz takes about 860 x 5 ns = 4.3 us (estimates
until the first synthesis). The feedthrough stages are on the chains like any other flop.

Clock gates are pme_clock_gate cells (ICGx2) with their test enable on scan_en, so gated flops shift. In
shift every SRAM wrapper holds its macro's enables off with scan_en, so shifting neither writes nor reads a
macro. A shift simulation passes a pattern through every chain.

The chains are stitched twice. After global placement they are stitched by location, in 15 columns of 924 or
925 registers with the spare registers (Spare cells, below), so that the placed design and its checks
already have complete chains. Once the clock trees stand, and before any hold repair, the clock tree stage
stitches them again along the tree. A hop from one register's QN to the next register's SI is a hold path
whose launch and capture clocks share the tree down to the net where their branches part, and only the part
below that net carries the 5% derate. Two registers on one leaf net share everything but their last wire, so
their hop meets hold with no delay cell. Registers in different leaves of one branch share most of it. The
second stitch therefore walks each tree depth first from its root: at every net it takes the registers on that
net, in nearest-first order from where the chain stands, and the branches below it, the latest first by their
registers' mean arrival. The clk walk is cut into 15 runs of 924 or 925 registers, which go to chains 0 to 14
from west to east as their ports stand on the north edge, and chain 15 takes the lite_clk walk. No chain may
end on a synchronizer's first stage, so such a register moves off the end, as in the first stitch. The scan
ports stay where they are.

The walk puts capture later than launch only where two branches meet, and there by at most the spread of
arrivals within the branches. In the frozen layout of run 12, 13,030 of the 13,848 hops lie on one leaf
net. Of the 818 hops between leaves, 312 capture later than they launch, 21 of them by more than 5 ps and
none by more than 12 ps, and every one of them meets hold. A strict order by arrival
across branches would take the hops away from shared branches and lengthen the scan wires, so it is not
used. The layout has 10 hold cells on scan inputs, against 3,834 in release 1.0 (run 08), and its worst
SI hold slack at FF is +7.3 ps.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.5 times as wide as tall at a starting utilization of 50%. About 7,400 um2 of
cells (an estimate) and 7,607.6 um2 of macros make 15,008 um2, so the core needs about 30,015 um2. Its height
is the square root of 30,015 / 1.5, or 141.5 um, and its width 212.2 um. We round to a core of 212 x 141 um
(29,892 um2, 50.2%). The first synthesis gives the real cell area, and the outline is frozen at RTL freeze.

The RTL is frozen at commit 19ebbdc, SLOTS = 43. Its synthesis gives 7,357 um2 of cells, which with the
7,608 um2 of macros at 50% needs a core of 29,914 um2. At 1.5 to 1 that is a core of 211.842 x 141.210 um
and, with the 2.16 um margin on each side, a die of 216.162 x 145.530 um (floorplan log of commit 672d4bb).
These figures are now fixed. The floorplan places exactly this core and die, whatever area a later netlist
has, and the floorplan check fails a layout whose die or core differs from them by a nanometre or more. The
specification's limits hold the die area to 31,450 to 31,466 um2 (216.162 x 145.530 um is 31,458.1 um2). A
later RTL change names the report, review row or failing test that needs it.

Regions
~~~~~~~

Coordinates are in um from the south-west corner of the core.

==============  ==============  ================  ==============================================================
Region          x               y                 Contents
==============  ==============  ================  ==============================================================
West strip      0 to 12         0 to 141          feedthrough stage1_q
East strip      200 to 212      0 to 141          feedthrough stage2_q
Slot table      12 to 85        0 to 104          slot table and scheduler, with the AR and AW address registers
                                                  next to their pins at the south edge. The region stops at y 97
                                                  under the descriptor macro.
South band      85 to 200       0 to 16           read capture, write staging, and the R and W port registers
Metadata macro  about 87 to 95  18 to 60          u_copy/u_meta beside the copy buffer, pins toward the copy
                                                  control
Copy buffer     99 to 198       18 to 102         four macros in two mirrored pairs (MY, R0), each pair facing a
                                                  14 um channel that holds the buffer's data and address logic
North band      12 to 200       104 to 141        snoop match under the snoop pins with the four bitmap macros
                                                  flush with the north edge in two mirrored pairs beside it,
                                                  quiesce and remap under the remap pins, and the lite slave and
                                                  register file to the west. The descriptor macro is flush with
                                                  the north edge west of x 85 and reaches down to y 97 with its
                                                  halo.
==============  ==============  ================  ==============================================================

The macros' pins are on their west edge in R0, so in each pair the west macro is mirrored (MY) and both face
the channel. The copy buffer is 4 x 16.72 + 2 x 14 + 4 = 98.9 um wide, the last 4 um being the two halos
between the pairs. Its east macro ends 14 um from the core edge at x 198, so the column starts at x 99.
Vertically, the south band, a halo, the 84 um macros and another halo take 16 + 2 + 84 + 2 = 104 um. That
leaves 37 um of north band, which holds the 28 um bitmap macros with their halo, while the 42 um descriptor
macro fits only west of the copy buffer (design review R10). Every macro sits at least 14 um from the core
edge or flush with it, with a halo of 2 um.

The slot table gets the whole west side down to the south edge (design review R8). Its region of
73 x 104 = 7,592 um2 holds about 3,900 um2 of cells, 51% at synthesis, which leaves room for growth in
routing. Placed between the two bands, as first drawn, it would have come to 59% at synthesis and 64% to 73%
after routing, with the south band at 24%.

Pins
~~~~

==================  ========================================================================  ====
Edge                Interfaces                                                                Pins
==================  ========================================================================  ====
North               snoop ports (132), remap (66), AXI4-Lite and irq (113), clocks, resets    349
                    and scan (38)
South, x 12 to 85   AXI4 AR, AW and B                                                         186
South, x 99 to 198  AXI4 R and W                                                              568
West                ft_in                                                                     544
East                ft_out                                                                    544
==================  ========================================================================  ====

The busiest stretch is R and W, with 568 pins on about 99 um, or one pin every 3.6 M5 tracks. North pins keep
clear of the macros that sit flush with the north edge.

Feedthrough and tracks
~~~~~~~~~~~~~~~~~~~~~~

The feedthrough pins are spread over the full height of the west and east edges in bit order, one every
0.26 um, with ft_in[i] and ft_out[i] at the same height, so that each wire runs straight across. The pin order
is a committed file written to match both neighbours. The wire from stage1_q to stage2_q crosses about 188 um
in one cycle.

The crossing uses M4 and M6, the horizontal layers above the cells' own M2. The ASAP7 technology LEF gives
them pitches of 0.048 um and 0.064 um.

=====  ==========  ==================================
Layer  Pitch (um)  Tracks over the 141 um core height
=====  ==========  ==================================
M4     0.048       2,937
M6     0.064       2,203
Both               5,140
=====  ==========  ==================================

The 544 wires take 10.6% of these 5,140 tracks. Over a macro only M6 is free, because the macros
block M1 to M4. There the wires come at 544 / 141 = 3.86 per um of height against 15.6 M6 tracks per um,
which is 24.7%, or about a quarter. Over the copy buffer's 84 um that is 324 wires on 1,312 tracks, before the
M6 power straps take their share. Signals stay on M1 to M7, and M8 and M9 carry power only.

Clock tree
~~~~~~~~~~

The clocks enter at the north centre. The macros' clock pins are tapped about 50 ps ahead of the flops that
drive them at the slow corner (36 ps for u_buffer0 in the frozen layout). Paths out of the macros gain that
lead and paths into them lose it. The lead shrinks with the tree at the fast corner, to between -3 and +10 ps
once derated, so it does not meet the macros' 50 ps input hold alone there. In release 1.0 hold repair
added short delay chains of one or two buffers on 193 of about 2,100 macro input pins (215 buffers, 16
um2, half of them on u_buffer0), as run 08 records. Repair that pads only the ends that miss, with the hold
cells, leaves 18 cells on 17 macro inputs, 16 of them on the metadata macro (run 12).

The taps are chosen after the tree is built: each SRAM gets a buffer beside its clock pins, and the tree
stage joins that buffer to whichever ungated tree net within 40 um comes nearest to its target arrival on
placement estimates. The tree therefore decides which leads are on offer, and a new tree changes them.
Release 1.2's tree, for the same sinks as release 1.1's, left u_buffer1, u_buffer3 and u_meta 34.5, 33.8 and
21.3 ps ahead of their drivers at SS (14.1, 13.4 and 6.5 ps at FF) on routed wires, and their inputs need 328
hold cells; u_queue.u_ram met its lead but its drivers spread over 25 ps, and takes 56 more (run 19).

Revision B builds the taps before the tree, sets each one's lead from the earliest register that drives
its macros, and stops its tree stage where the SRAM inputs take more than 40 hold cells (Revision B, Clock
taps). The layouts of releases 1.0 to 1.3 keep their taps as built.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, and M8 and M9 straps over the whole block with
the supply pins on M9. Macros join the grid by M5 straps over their M4 supply pins. The static drop is held
to 2.5% of the supply on each rail, which is 17.5 mV at the typical 0.7 V. The block is flat, so this share
is all its own, and the expander top keeps its own share above our pins.

=================  =====  ===============  ==========
Macro              Count  Power each (mW)  Power (mW)
=================  =====  ===============  ==========
fakeram_256x128    4      4.0              16.0
fakeram_256x64     1      2.5              2.5
fakeregfile_64x64  4      1.5              6.0
fakeram7_256x32    1      1.5              1.5
Total              10                      26.0
=================  =====  ===============  ==========

These are the specification's figures for IR analysis, and together they draw 37 mA at 0.7 V. The copy
buffer draws 16 mW over about 99 x 84 um and is the densest load. The cells' power comes from the workload
run's activity. The drop near the macros is an estimate, since their views are typical-only.

The highest M6 straps stand about 5 um below the north edge, where pdngen can fit no more, so the rows above
them are fed down the M5 straps alone. Between the two macros of a bitmap pair only two M5 straps cross those
rows, next to the 3 mW of the pair. In revision D's first layout the feedthrough's repeaters, which sit at the
middle of their nets along the north edge, filled the port 0 channel's top rows with 0.29 mW, and the drop
there read 2.67% (run 32). Revision D therefore keeps cells out of the channel rows above the highest M6 VDD
strap (Revision D).

Timing budgets
--------------

The ports are timed against the specification's external delays. What is left inside is the period less the
external delay, then less the 27 ps setup uncertainty. Dividing by 1.05 for the 5% OCV gives the budget for
clock-to-output, logic, wire and setup on the path inside. Hold uses 8 ps of uncertainty.

==============  ==========  ==========  ==========  ==========  ==========  ====================================
Interface       Period      External    Inside      Less 27 ps  Less 5%     Path inside
                (ps)        (ps)        (ps)                    OCV
==============  ==========  ==========  ==========  ==========  ==========  ====================================
Snoop ports     909         410         499         472         450         pins to the port register, and the
                                                                            held-tag compare to the ready flop
AXI4 master     909         455         454         427         407         pins to the port registers at the
                                                                            south edge, output flops to pins
Remap           909         320         589         562         535         remap_ready into the quiesce control
AXI4-Lite, irq  1,818       910         908         881         839         pins to the lite slave's flops
Feedthrough     909         500         409         382         364         ft_in to stage1_q, stage2_q to
                                                                            ft_out
==============  ==========  ==========  ==========  ==========  ==========  ====================================

The snoop input during a hold is the tightest port path. It compares 28 bits at the pins with the held tag
and feeds the ready flop in about 450 ps. Inside, a macro read leaves (909 - 27 - 240) / 1.05 = 611 ps to the
next flop, or 659 ps with the early clock tap, so macro outputs are registered before any logic (estimates).
SLVT cells are at most 25% of all cells, for the expander's idle leakage budget. LVT is unrestricted.

Hold at the inputs
~~~~~~~~~~~~~~~~~~

Every input has a minimum delay of 0 from the mean clock arrival, which the constraints take from a
reference register near the mean. The input path therefore launches on that register's early clock and is
captured on the port register's late clock, and because the two clocks are named through a reference pin
the timer removes none of the pessimism on the tree they share. At FF, with a mean insertion delay of about
155 ps, the two 5% derates alone ask for about 25 ps. Hold time and uncertainty add 14.4 ps, while the port
registers sit within a few ps of the mean. The port buffer covers about 18 ps, so a feedthrough or read
data bit needs about 20 ps more, and up to 33 ps (``make port-hold`` on the layout of run 08):

==============  ============  ============  =============  ==============  ============  ==========
Group           Derates (ps)  Capture late  Hold time and  Port buffer     Short by      Worst (ps)
                              of mean (ps)  uncertainty    and wire (ps)   (ps, mean)
==============  ============  ============  =============  ==============  ============  ==========
ft_in           25.2          1.3           14.4           20.1            20.3          32.6
m_axi_rdata     25.2          0.1           14.4           21.0            18.2          31.0
snoop           26.1          7.5           14.5           21.3            25.7
s_axil          20.7          -0.5          13.0           18.0            6.1
==============  ============  ============  =============  ==============  ============  ==========

Release 1.0 met these with chains of two or three BUFx2 and BUFx4 cells, 2.7 a bit on ft_in. A single
HB3xp67 or HB4xp67 gives 29 to 37 ps at FF, so with the hold cells (Hold cells, below) one cell a bit
is enough on most bits. Run 12 has 617 on the 544 feedthrough bits and 322 on m_axi. Clocking the first registers earlier than the mean would be the other way. The project's port
skew check holds every port register within 30 ps of its clock's mean at every corner, the tighter of the
two readings of the specification's limit (sign-off takes 5% of the period, 45 ps). A shift at SS is about
1.6 times the same shift at FF, and some feedthrough registers already sit 8.6 ps early at SS, so 30 ps
leaves at most 13 ps at FF on ft_in and 14 ps on the read data, less than the paths need. On the read data
it would also leave the R registers' own hold into the copy buffer with 1 ps. A trial layout that asked the
tree for the feedthrough registers 25 ps early kept 552 hold cells on ft_in, against 613 without, raised
the tree's skew from 24 to 39 ps, needed 390 more cells on the SRAM inputs and lost 13 ps of setup (run
12), so the tree keeps the port registers at the mean.

Hold cells
~~~~~~~~~~

A scan hop needs 0 to 20 ps of hold delay at FF and an input port 15 to 40 ps. The kit has four hold
buffers for this, HB1xp67 to HB4xp67, which the platform's pattern ``*xp*_ASAP7*`` bars together with
the weak logic cells, so every hold buffer of release 1.0 was a BUFx2 or BUFx4. ``make hold-cells`` reads
the candidates from the kit's Liberty and LEF (build/cells/hold_cells.txt). Each cell drives an SDFHx2 SI
pin and 0.5 fF of wire, from 10 ps of input slew at FF and 20 ps at SS. Hold is gained on the faster edge
at FF, setup is lost on the slower edge at SS, and the last column is the setup paid at SS for each ps of
hold. Energy is the internal energy per transition at FF, and leakage is taken at TT.

=======  ======  =====  ==========  ===========  ======  =======  ======  =====  =====
Cell     Area    Input  FF rise,    SS rise,     Energy  Leakage  ps/um2  ps/fJ  SS/FF
(RVT)    (um2)   (fF)   fall (ps)   fall (ps)    (fJ)    (pW)
=======  ======  =====  ==========  ===========  ======  =======  ======  =====  =====
HB1xp67  0.0583  0.338  16.7, 17.1  35.1, 36.5   0.144   51       286     116    2.19
HB2xp67  0.0729  0.517  23.9, 26.1  49.6, 57.4   0.156   42       327     153    2.40
HB3xp67  0.0875  0.661  31.7, 36.4  65.3, 80.8   0.168   40       363     189    2.55
HB4xp67  0.1021  0.802  40.4, 47.8  82.7, 106.4  0.180   40       396     225    2.63
BUFx2    0.0729  0.577  13.9, 14.6  28.4, 31.7   0.321   136      191     43     2.28
BUFx3    0.0875  0.694  12.8, 13.5  26.1, 29.2   0.467   205      146     27     2.28
BUFx4    0.1021  0.582  17.9, 18.9  35.1, 41.3   0.584   239      175     31     2.31
=======  ======  =====  ==========  ===========  ======  =======  ======  =====  =====

Each HB cell has the area of a BUF cell and gives 1.7 to 2.5 times its delay for a third to a half of its
energy and a sixth to a third of its leakage. One HB1xp67 or HB2xp67 covers a scan hop, and one HB3xp67
or HB4xp67 an input port, where BUFx2 needs up to four. The price is a little more setup per ps of hold
(2.63 against 2.28), which shows only on port paths. The LVT views are about 15% faster at FF and leak
about ten times more, so they add nothing for hold. BUFx4f and BUFx5 give less delay than BUFx4 for more
area. The BUF tables start at 1.44 fF (2.88 fF for BUFx4), so their figures at these small loads are
extended along the first segment, as the timer does. In the LEF the HB cells have both pins on M1 with
BUFx2's input shape, and a via reaches the output from all six M2 tracks of the row. HB4xp67's input
reaches three tracks instead of four.

Hold repair therefore uses HB1xp67 to HB4xp67 in RVT and nothing else new. The settings keep them barred
and list them in ``hold_cells``, and every stage that repairs hold runs setup repair first and then hold
repair between ``unset_dont_use`` and ``set_dont_use`` of that list. Freed for a whole stage, they were
taken by setup repair too, as 155 small buffers. Hold repair repeats the stage's setup margin, since
without it the clock tree stage spent its setup slack down to +2.4 ps. It pads only the ends that miss
its margin (5 ps after the tree, 8 ps on global routes). After detailed routing, hold is repaired twice
more on extracted wires at 7 ps, to take up what global routes misjudge. The first of these loads the fast
corner alone and reads the constraints after extraction, as sign-off does, because the reference register
of the port budgets is picked when the constraints are read. With both corners loaded, the flow picked one
whose clock came 6.4 ps later than sign-off's at FF, and every input hold check then read that much too
well (run 14). The second repairs both corners. Global routing and detailed routing stay
as clean as in release 1.0 (run 12).

The settings bar the other families for these reasons. Of the 606 cells in the Liberty that the flow
reads, the patterns bar 374, 172 of them in RVT or LVT.

====================================  ==================  =====  =======================================
Families, each in R, L and SL         Pattern             Cells  Reason
====================================  ==================  =====  =======================================
NAND2x1p5, NOR2x1p5                   ``*x1p*_ASAP7*``    6      little between x1 and x2, and the
                                                                 Liberty lets NAND2x1p5 drive 23 fF,
                                                                 half the limit of NAND2x1
38 AOI and OAI, 13 NAND and NOR       ``*xp*_ASAP7*``     153    weak drive for their size and a load
                                                                 limit of 23 fF, and synthesis bars
                                                                 them too
INVxp33, INVxp67                      ``*xp*_ASAP7*``     6      as wide as INVx1, and INVxp33 is 2.7
                                                                 times slower into 8 fF at SS
HAxp5, MAJIxp5, XOR2xp5, XNOR2xp5     ``*xp*_ASAP7*``     12     weak drive, and the kit update bans
                                                                 MAJIxp5
HB1xp67 to HB4xp67                    ``*xp*_ASAP7*``     12     freed in RVT for hold repair alone
SDFHx1 to SDFHx4, SDFLx1 to SDFLx4    ``SDF*``            24     placed by the scan swap alone
ten ICG families                      ``ICG*``            30     clock gates stay as synthesis and the
                                                                 RTL place them
DFFHQx4, DFFLQx4                      ``DFFHQx4_*`` and   6      no scan twin with a Q pin
                                      ``DFFLQx4_*``
every SLVT cell                       ``*_ASAP7_75t_SL``  202    SLVT stays with synthesis, under the
                                                                 specification's 25% share
FAx1, MAJx2, MAJx3                    ``FAx1_*`` and      9      the kit update bans them, and repair
                                      ``MAJx*_ASAP7*``           that built one left the ECO a cell
                                                                 more to replace (run 15); global
                                                                 placement, which builds no cell, is
                                                                 left without this bar (run 16)
====================================  ==================  =====  =======================================

Kit update
----------

After closure the kit update bans the smallest D and scan flops in every Vt (such as DFFHQNx1 and SDFHx1) and
every full-adder and majority cell, and raises the capacitance of M1 to M7 by 12%. The ECO runs on the frozen
database, with macros, pins and both feedthrough stages where they are, so the frozen layout keeps about 10%
local whitespace and timing margin for it.

The area this needs is small. SDFHx2 is 0.0146 um2 larger than SDFHx1, so 13,000 flops grow by about 190 um2,
or 2.6% of the cell area. The full adders and majority cells of the counters and the dirty count become
simpler gates, and the extra capacitance adds buffers on long wires. Each region keeps at least 10% of its
area free so that these fit where they are needed. For timing, a path whose delay is half in its wires slows
by about 6% with 12% more capacitance, so we keep about 10% of the period (91 ps) of setup slack on the
long-wire paths, which are the snoop fan-out to the tags, the copy buffer to the south band and the
feedthrough crossing.

The frozen RTL and scripts stay as they are. The ECO is a script on the frozen database with its own sign-off
configuration at the same limits and the raised capacitance, and its netlist must hold no banned instance and
be equivalent to the frozen RTL.

Banned cells and raised capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update is made by script from the installed kit. ``make kit-update`` writes the banned cells, both as a
list and as ``set_dont_use`` for the ECO stages to source after the flow's settings, the layer RC, the
extraction rules, and copies of the SS, TT and FF Liberty without the banned cells. The ECO's sign-off reads
the kit's Liberty as the sign-off command corrects it, and the project's own check counts banned instances in
the ECO netlist instead.
``make kit-update-check`` compares them with the kit value by value.

The banned cells are found in the Liberty of the libraries that synthesis and the layout read (SEQ, INVBUF,
SIMPLE, AO and OA in R, L and SL at all three corners). Each cell is classed by its own view, a flop by the
next state of its ff group and a full adder or majority cell by the truth tables of its outputs, and the
family and drive come from its name. The kit's multi-bit flops for flop clustering and its SRAM-Vt cells are
not read by this block and are left out.

==========  ========  =================  ======  ===============================================================
Family      Vts       Drives in the kit  Banned  Found as
==========  ========  =================  ======  ===============================================================
DFFHQN      R, L, SL  x1, x2, x3         x1      flop whose next state is D alone, rising edge
DFFLQN      R, L, SL  x1, x2, x3         x1      flop whose next state is D alone, falling edge
DFFHQ       R, L, SL  x4                 none    flop whose next state is D alone, rising edge
DFFLQ       R, L, SL  x4                 none    flop whose next state is D alone, falling edge
DFFASRHQN   R, L, SL  x1                 none    D flop with asynchronous clear and preset, rising edge
SDFH        R, L, SL  x1, x2, x3, x4     x1      flop whose next state is D or SI as SE selects, rising edge
SDFL        R, L, SL  x1, x2, x3, x4     x1      flop whose next state is D or SI as SE selects, falling edge
FA          R, L, SL  x1                 x1      inverted sum and carry of A, B and CI
MAJ         R, L, SL  x2, x3             x2, x3  majority of A, B and C
MAJI        R, L, SL  xp5                xp5     inverted majority of A, B and C
==========  ========  =================  ======  ===============================================================

That bans eight cells in each Vt, 24 in all: DFFHQNx1, DFFLQNx1, SDFHx1, SDFLx1, FAx1, MAJIxp5, MAJx2 and MAJx3.
A flop family loses its smallest drive only where a larger drive of the same function remains. DFFHQ, DFFLQ and
DFFASRHQN have one drive each. They stay, because banning that drive would remove a function from the kit rather
than a weak drive. DFFASRHQN counts as a D flop because its next state is D, and its clear and preset are extra
pins. Synthesis bars all three, and none is in the frozen layout. Latches (DHL, DLL) and clock gates (ICG) are
not flops and stay too.

The capacitance per unit length of M1 to M7 is raised by 12% in both the layer RC and the extraction rules.

==================  ============================================  ============================================
File                Scaled by 1.12                                Unchanged
==================  ============================================  ============================================
Layer RC            capacitance of M1 to M7 (7 values) and of     every resistance (7 layers, 8 vias and the
                    the signal and clock wire averages (2)        two wire averages, 17 values)
Extraction rules    coupling and fringe of every OVER, UNDER,     spacings (3,946 values, with the RESOVER
                    DIAGUNDER and OVERUNDER table under Metal     tables), resistances (2,938), and every
                    1 to 7 (4,010 values, 960 of them zero)       capacitance under Metal 8, 9 and 10 (858)
==================  ============================================  ============================================

A row of the extraction rules holds spacing, coupling, fringe and resistance per unit length. A RESOVER table
holds spacings in its first three columns and carries no capacitance. A capacitance belongs to the metal of its
table heading. Metal 1 UNDER 8 is scaled with M1, for example, and Metal 8 OVER 3 stays with M8. The wire
averages of the layer RC are scaled too, because they stand for signal and clock wires on M2 to M7 before
routing. The kit gives M1 a placeholder of 1e-10, which becomes 1.12e-10. Scaled values keep the kit's six
significant digits, and the check accepts a ratio within half a unit of the last printed digit.

The check also fails on a changed line outside the table rows, a line it cannot parse, a missing file, a
banned cell that is not in the kit's Liberty, and a Liberty copy that lost any other cell. Its bad inputs in
tests/cases raise one M3 capacitance by 13%, scale one M8 capacitance, leave M7 at the kit's value in the
layer RC and ban a DFFHQNx4 that the kit does not have. ``make kit-update-bad-inputs`` shows each one caught
by its own fault line.

The ECO
~~~~~~~

``make eco`` rebuilds the frozen layout from the frozen RTL and scripts, which it leaves as they are, and
then runs three steps on its routed database, each saved (build/osuna_pme_eco). No RTL or test change is
needed, since every banned cell has an equivalent in allowed gates, so eco/ holds no patch.

1. Swap. The fill is removed, every banned instance is replaced in place, and only the new cells are
   legalized, with every other cell locked. The nets on the new cells lose their wires.
2. Route. The nets without wires are routed globally, timed with the raised layer RC, and repaired. Repair
   takes only the steps that change a few cells each, moves no cell, rebuilds no logic, and mends hold only
   where it fails, because the frozen layout is repaired and padded already. Detailed routing follows only
   if setup is within 2% of the period and hold within 5 ps on the global routes.
3. Finish. Repair on wires extracted with the raised rules, in rounds that each reroute what they change
   and are kept only if they gain, then fill, the antenna and wiring checks, the final views and the
   extraction with the raised rules.

Synthesis gives 448 FAx1 and 48 MAJx2, and no banned flop, since it already avoids DFFHQNx1 and the scan swap
makes every flop an SDFHx2. Repair may build no full adder or majority cell, and at placement it rebuilt four
of the MAJx2 into other gates, so the frozen layout holds 448 FAx1 and 44 MAJx2 (492). A ripple adder's carry
must stay one gate a bit, so the carry is not rebuilt as a majority gate with an inverter (that made one adder
314 ps slower on global routes).

==========  ===================================================================================
Banned      Replacement, in the Vt of the cell it replaces
==========  ===================================================================================
FAx1        CON = AOI21(carry, OR2(x, y), AND2(x, y)) and SN = XNOR2(XOR2(x, y), carry), where the
            carry is the input that another replaced adder or majority cell drives (directly or
            through an inverter), CI otherwise, and x and y are the other two
MAJx2       Y = AO21(carry, OR2(x, y), AND2(x, y)), with the carry found the same way, C otherwise
MAJIxp5     as MAJx2 with AOI21 (none in the layout)
x1 flops    the x2 of the same family (none in the layout)
==========  ===================================================================================

The ECO's sign-off configuration includes the specification's limits and adds three corners whose
extraction uses the raised rules, and a frozen table that holds the ports, pins, pin order, outline and
clock tree to the frozen layout's DEF. Placement is not kept whole, because the ECO removes the banned
cells by design and repair may move a resized cell. The configuration's own goals bound it instead: at
most the frozen layout's banned cells removed (492), at most 575 cells moved (1% of release 1.0's
57,455 cells), and at most 6,100 nets rerouted (a tenth of its 61,000 nets). Run 10 removed 496, moved 6
and rerouted 3,286.

Spare cells
-----------

A functional fix found after the masks are made should cost metal masks only. The block therefore holds
clusters of spare cells in its base layers: cells that the function does not use now, placed where a small
fix of the control logic would need them and wired to constants until a metal-only change takes them into
use. They are the only cells in the block that serve no function of the RTL, and they are there for the
block's own repair, not to reach a size. Every other cell still serves the function.

Contents
~~~~~~~~

A small fix in this block is a missing term in a decode, a wrong compare, a state bit or a pipeline stage
that is missing, or a select that needs another input. A cluster holds what such a fix needs. The kit has no
2:1 mux, so the mux is an AO22 whose select gets one of the cluster's inverters.

=====================  ===================  =====  ==========  =================================================
Role                   Cell                 Count  Inputs      Use
=====================  ===================  =====  ==========  =================================================
register               SDFHx2 (LVT)         2      D low       state bit or pipeline stage, on the chains
NAND2, NOR2            x1 (RVT)             2 + 2  high, low   decode and enable terms
AND2, OR2              x2 (RVT)             1 + 1  high, low   decode and enable terms
NAND3, NOR3            x1 (RVT)             1 + 1  high, low   wider decode, compare reduction
XOR2, XNOR2            x2 (RVT)             1 + 1  low         bit compare
AOI22, OAI22           x1 (RVT)             1 + 1  high, low   and-or terms, compare reduction
mux                    AO22x1 (RVT)         1      high        2:1 select, with an inverter on the select
inverter               INVx2 (RVT)          3      low         polarity, mux select, a buffer from a pair
buffer                 BUFx4 (RVT)          1      low         a long or loaded wire
tie cells              TIEHIx1, TIELOx1     1 + 1              the cluster's two constants
=====================  ===================  =====  ==========  =================================================

That is 21 cells, 2.712 um2 and 10.0 um of row in each cluster. The registers are the design's own scan flop
in the design's own Vt, and the gates are in RVT, where most of the logic is. No spare is a cell that the
kit update bans (no x1 D or scan flop, no full adder or majority cell) and none is SLVT, so the kit-update
ECO leaves every spare where it is.

Ties and open outputs
~~~~~~~~~~~~~~~~~~~~~

Each cluster has its own tie cells, so no tie net leaves the cluster. Inputs of the NAND and AND types
(NAND2, AND2, NAND3, AOI22 and the mux) go to the TIEHI net, and the rest, with the registers' D, go to the
TIELO net. The TIEHI net then has 17 loads and the TIELO net 23, so neither tie cell hangs unloaded, and
every spare output has a fixed level, so no spare switches or floats. Outputs of the spare gates are left open. A metal-only change moves an input from the
tie net to a signal and joins an output to its loads, and the tie net stays with its remaining loads.

Spare registers and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The spare registers are clocked from the ungated clk tree and sit on the scan chains like any other
register, with SE on scan_en and SI and QN in the chain. They are in the chains because a register that a
metal-only change takes into use must still shift. Its D moves from the tie net to the fix's logic and its
QN gains loads, while SE, SI and the chain stay as they are, so the block stays full scan and the chain
lengths and patterns do not change. A register that needs an enable takes the cluster's mux as a hold
path, since the spare registers have no clock gate.

The tree builder does not see the spare registers. A cluster stands apart from other registers, so the
builder gave most clusters a leaf buffer of their own: 71 more clock buffers and about 10 ps more
insertion delay, which cost 445 more hold cells at the input ports (trial in run 14). Their clock pins are
therefore set aside before the tree is built and each is then joined to the nearest ungated leaf net that
clocks scan flops, before the second scan stitch, which walks the tree with them on it. A net that clocks
only clock gates lies higher in the tree, and spare registers tapped there came up to 77 ps early (run
15). The cost is then 100 clock pin loads on existing leaves, and their power is given in run 17.

Number and placement
~~~~~~~~~~~~~~~~~~~~

Clusters are inserted after global placement, once the cells stand where they will stay, and before the
chains are stitched, so that the spare registers join the chains. The placement follows two rules, both
applied by query on the placed database.

1. Control logic. The units whose control is most likely to need a fix get clusters at the centres of
   groups of their registers: the register unit 2, the descriptor queue 2, quiesce and remap 2, the bitmap
   control and scanner 3, and the copy engine's control 4 (its line data and frame registers are storage
   and do not count).
2. Reach. Every standard cell outside the feedthrough fences must lie within 25 um (Manhattan) of a
   complete cluster, so that a fix anywhere finds spares next to it. Further clusters are added greedily
   where they bring the most cells into a planning reach of 22 um, and a cluster that later ones make
   redundant is dropped. The pins where port buffers will stand count as cells. The 3 um left over covers
   the binning, the cluster's own size and legalization.

Candidate sites lie on a 1 um grid inside the core, outside the fences and the macro halos by at least half
a cluster. A cluster's cells fill five rows about 2 um wide around its site, so that a cluster also fits the
4 um column between the copy buffer's east halo and the east fence. The cells are legalized and then held
in place (FIRM). Spare gates and tie cells may not be touched by repair from the start. Spare registers are
kept free until the second scan stitch has joined them to their chains, since a pin of a cell that may
not be touched cannot be reconnected, and are then protected the same way.

The spare area must be 1% to 2% of the cell area of release 1.1 (9,133.2 um2, run 12), so 91 to 183 um2,
and the frozen layout has 50 clusters, 13 for control and 37 for reach (``make spares`` gives the count,
area and reach of each layout).

Settle floor
------------

The base masks of release 1.2 are taken as made, and the fabric's commit time is still not known. Release
1.3 therefore turns the floor under the settle interval into a register field (SETTLE_MIN, 0x018) on the
ECO database, built from its spare cells by a metal-only change. The RTL change is a patch
(eco/settle_floor_rtl.patch) that make applies to a copy of rtl/, and the frozen RTL stays as it is. The
register as software sees it is given in OSUNA-PME interface, Settle interval.

Width and step
~~~~~~~~~~~~~~

The floor must reach at least 511 cycles, beyond the slow fabric of review case S3, which commits a host
write about 400 cycles after acceptance, and a write is never taken as a floor below the value written. A field of
one bit does both: the floor is 8 cycles (the base, and the reset value) or 512 cycles. A write of 9 or more
sets 512, rounded up to the step or saturated above it. Each further bit would add a register, its hold and
reset terms, a wider compare with the written value and with SETTLE, and a read-back term, while the spares
near the register unit are already short for one bit (below). The floor in use is read back, so the block
never shows a value that it does not use.

The change needs 47 gates and one register for that bit:

=============================  ======  ===================================================================
Part                           Gates   Function
=============================  ======  ===================================================================
offset decode                  6       address bits 11 to 2 equal to 0x006
command in this cycle          4       lite edge, new command toggle, out of reset, and the decode
write with both low strobes    3       a write, WSTRB[1:0], and the field's write enable
written value above 8          12      any of WDATA[15:4], or WDATA[3] with any of WDATA[2:0]
next state                     3       hold or write, cleared by reset
512 in force                   6       field set, SETTLE[15:9] all zero, out of reset
settle interval in use         10      bits 8 to 0 cleared and bit 9 set while 512 is in force
read back                      3       512 in place of 8 at 0x018
=============================  ======  ===================================================================

Against the spares, by cell (metal/settle_floor.txt gives the logic, and the six clusters within 26 um of
the settle registers u_regs.cfg_settle_q are spare_00, 01, 03, 13, 41 and 42):

==============  ======  =========================  ==========================
Cell            Needed  In the six clusters        Taken (run 20)
==============  ======  =========================  ==========================
SDFHx2          1       12                         1
NAND2           10      12                         10
NOR2            3       12                         3
AND2            7       6                          7
OR2             1       6                          1
NAND3           8       6                          8
NOR3            6       6                          6
XOR2            2       6                          2
AOI22           1       6                          1
AO22 (mux)      4       6                          4
INV             5       18                         5
==============  ======  =========================  ==========================

The six clusters fall short by one AND2 and two NAND3, so the change takes spares from eight clusters, the
farthest 45 um from the settle registers (spare_23 and spare_39). Of the clusters that it takes from, none
stays complete, and the reach to the remaining complete clusters grows beyond 25 um around the register
unit (``make spares`` on the metal-only layout gives it).

Compare depth and timing
~~~~~~~~~~~~~~~~~~~~~~~~

cfg_settle_q takes the larger of SETTLE and the floor at the next edge. Against a floor of 512 the compare
is a check that SETTLE[15:9] are all zero: a NAND3 on each group of three bits, a NOR3 with the field, and
an inverter that drives the ten gates in front of cfg_settle_q's D pins, four stages whatever the width of
SETTLE. A ripple compare of a wider field through x1 spares 25 to 55 um apart would take most of the cycle
at SS with the raised capacitance.

The spares are taken along the logic outward from the pins that it drives: each gate, once every gate that
it drives has its spare, takes the free spare of its kind nearest the mean of its loads and of the cells
that drive its inputs (metal/spare_logic.tcl). No spare is named by hand. A draft of the change was timed at
SS on the ECO database with the raised extraction before the RTL patch and the width were fixed (run 20).
The draft placed the gates by their loads alone and in the order of the compare first. Its compare path
had +329 ps of slack, but the read-back gate of bit 9 had gone to a cluster 38 um from its register, and the
existing read path through it, already the longest into that register, missed by 34.1 ps. In the change as
made, the read-back gates take their spares first and every gate is pulled towards the cells that drive it,
and the read path meets with +30.1 ps and the compare path with +279.6 ps.

Proof and scan
~~~~~~~~~~~~~~

The metal-only layout is judged by its own sign-off configuration (signoff/osuna_pme_metal.toml), which
names its own design file (eco/settle_floor.json) for the patched RTL and testbench, and as its
synthesized netlist the patched RTL synthesized by the flow's own script. The equivalence checker proves
the layout's netlist equal to the patched RTL. It pairs registers by name, so the proof's copy of the
netlist gives the spare register the name that synthesis gives the RTL register it holds. Each spare
register's D takes the RTL register's true next value, and its QN, the only output, feeds the logic as the
complement. A change whose register held the complement instead fails the proof (``make
floor-bad-inputs``). The spare register stays on its scan chain, with SE, SI and its QN chain net as
before, so every chain keeps its length and the scan shift simulation runs through all 16 chains.

Revision B
----------

Releases 1.0 to 1.3 share the frozen layout's base layers, which the kit update and the settle floor changed
by ECO. Revision B is a new base-layer build of release 1.3's function: the settle floor's patched RTL and
testbench, with the floor register as a real flop. It takes the kit update natively, builds the macros'
clock taps before the tree, and spreads the spares for a change at the register unit. Its configuration is
signoff/osuna_pme_b.toml and its layout is built in build/osuna_pme_b by the template in revb/revb.mk.
Its layout is still built, as the start that revision C keeps the abstract of, and must rebuild byte for
byte (``make released-layouts``). ``make signoff`` no longer builds the frozen, ECO and metal-only
layouts. They rebuild, with their sign-off, in a checkout of commit 0cf0797.

The stages are the frozen layout's scripts, run with the revision's settings (revb/settings.tcl), except
the clock stage (revb/cts.tcl) and a last hold stage (revb/hold_eco.tcl). Outline, pins, pin order, macro places and power grid come from the same
scripts, so the expander top sees release 1.3's abstract, and sign-off holds ports, pins, pin order and
outline against the metal-only layout's DEF.

Kit
~~~

Synthesis bars the 24 cells that the kit update bans (the smallest D and scan flops in every Vt, full
adders and majority cells), and so do scan, the tree, repair and the spares. Adders are built from other
gates, which costs about 100 um2 of synthesized area. Every estimate in the flow uses the raised M1 to M7
capacitance of the kit update's wire values, and every extraction its raised rules, as the ECO
configuration's sign-off does. ``make b-banned-cells`` counts banned instances on the netlist of every
stage, from synthesis to fill.

With no full adder in the netlist, the bar on adders no longer keeps setup repair from swapping the Vt of
cells that synthesis placed, which cost the frozen layout its setup margin (run 19). Setup repair may swap
any cell among the Vts that the flow allows. SLVT stays with synthesis, as before, for the specification's
25% share.

Clock taps
~~~~~~~~~~

The macros whose clock pins lie within 20 um of each other form a group, and each group gets one BUFx6f
tap at the middle of its clock pins before the tree is built:

=====================  =====================================  ===========
Group                  Macros                                 Clock pins
=====================  =====================================  ===========
snoop port 0 bitmaps   u_bitmap.u_port0_even, u_port0_odd     4
snoop port 1 bitmaps   u_bitmap.u_port1_even, u_port1_odd     4
west copy buffers      u_copy.u_buffer0, u_buffer2            2
east copy buffers      u_copy.u_buffer1, u_buffer3            2
metadata               u_copy.u_meta                          1
descriptor queue       u_queue.u_ram                          1
=====================  =====================================  ===========

The tree builder takes each tap's input as an ordinary sink with the tap and its wires behind it, and the
taps are kept from it so that it does not copy them. It therefore builds a branch to each group and
delivers the clock at the macros' pins at the time of the registers. Each tap is then moved up its own
branch, to the buffer whose output puts the macros' pins at least 55 ps ahead of the earliest register
that drives them at SS, and leaf buffers of the branch left without a load are removed. The earliest
driver, not the mean of the drivers, sets the target, because the drivers' own arrivals spread (the
descriptor macro led its drivers' mean by 28.3 ps at FF in release 1.2 and still took 56 hold cells). At
FF the lead shrinks to about half, and the macros' 50 ps input hold then needs few hold cells. Since a
branch offers only its own buffers, a group may lead by more than 55 ps, which costs the paths into its
macros that much setup and gives the paths out of them the same.

A latency on the macros' clock pins, which the tree builder can build as skew, was tried first and met the
leads without hold cells, but the builder delayed the rest of the tree to make room and doubled its
buffers (run 23).

The tree stage repairs timing at both corners and then stops in two cases:

- more than 40 hold cells on the SRAM inputs in all, naming the macro with the most, its lead at FF and
  its earliest driver (the macro table of the stage's log gives every macro);
- clock-network power at TT over the budget of release 1.1's clock network (4.92 mW on the ECO layout)
  plus the clock pins of the spare registers (124 registers at 0.366 uW each, as release 1.2's 100 were
  measured in run 19), which is 4.966 mW. The stage judges it on placement estimates with the timer's own
  activity (revb/clock_power.tcl), scaled by sign-off's figure over the same estimate on release 1.3's
  metal-only layout (5.134 mW against 5.830 mW).

Leads and hold cells by macro are checked again on routed wires at FF (``make macro-leads`` with a limit
of 40).

Repair and hold margin
~~~~~~~~~~~~~~~~~~~~~~

The tree stage repairs hold on placement estimates with a margin of 5 ps, as before. On global routes the
revision repairs setup only: padding the input ports there in an earlier build left the feedthrough
inputs about 25 ps over their need on extracted wires, with 1,686 hold cells on the input ports. The hold
misses go to the stages on extracted wires, which pad the ends that miss a margin of 7 ps at FF with the
fast corner alone loaded.

The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
they are read, and a few picoseconds of difference in the wires can change the pick. On revision B the
stages on extracted wires picked another register than sign-off did, and three input ports that the flow
read above +7 ps read +4.3 to +5.9 ps at sign-off (run 23). A last stage (revb/hold_eco.tcl) therefore
reads the final layout as sign-off does (parasitics, constraints, then the parasitics again, at FF
alone), pads the ends under 7 ps by ECO with the other cells locked, and routes the nets that changed. The
router and sign-off then read the same ends, and sign-off must read at least +6 ps (review case B2). The
bound of 1,750 hold cells is release 1.3's 1,666 away from the SRAMs, 40 on them and about 2.5% for the
tree's variation (B3).

Setup
~~~~~

Six layouts timed with the raised capacitance read +32.1 to +40.2 ps at SS, and the router's timer read
release 1.3's worst path 12.6 ps below sign-off, so the bound is at least +30 ps (B5). Setup repair aims at
a margin of 10 ps at the tree and 5 ps on global routes, as in the frozen flow.

Spares
~~~~~~

Clusters are those of release 1.2 and are placed by the same two rules. A third rule sizes the density at
the register unit from release 1.3's use, which took 48 spares from the 8 clusters nearest it: the 8
clusters nearest the mean place of the register unit's registers are set aside, the cells that then lose
their reach get clusters of their own, and this repeats until any 8 nearest clusters can be taken with
every cell still within reach. Clusters added near the unit may be given the same site, since the best
free site is often the same from round to round, and legalization sets them side by side. ``make spares`` measures the reach on revision B, and again with the 8
clusters nearest the register unit marked as used; both must be at most 25 um. The spares must stay within
1% to 2% of release 1.1's cell area.

Power budget
~~~~~~~~~~~~

The bound is 92.39 mW at TT on the workload, 0.5% above release 1.1's ECO layout (91.93 mW). The budget
by group starts from release 1.3's metal-only layout (92.50 mW, run 21, by ``make power-groups``):

=================  ===============  ==========  ========================================================
Group              Release 1.3      Budget      Basis
                   (mW)             (mW)
=================  ===============  ==========  ========================================================
Clock network      5.134            4.966       release 1.1's 4.92 mW plus 124 spare register clock pins
SRAM               68.818           68.82       the same macros and workload
Hold cells         0.404 (2,050)    0.345       1,750 cells at release 1.3's 0.197 uW each
Spares             0.145 (1,050)    0.180       124 registers in place of 100
Other logic        17.998           18.079      the rest, with 0.08 mW for adders built from gates
Total              92.499           92.39
=================  ===============  ==========  ========================================================

The hold cells and the spares move the total by about 0.03 mW, so the budget rests on the clock network,
which must come in below release 1.2's. revb/power_budget.txt holds these figures for ``make
power-groups``.

Floor steps on revision B
-------------------------

Release 1.3's floor has one bit, so a fabric that commits every host write within 100 cycles still gets a
floor of 512, and a typical page then waits about 1,650 cycles more than it needs (run 24). Release 2.1
gives SETTLE_MIN steps of 64 cycles by a metal-only change on revision B's spares, and revision B's base
layers stay as release 2.0 handed them over. The RTL change is a second patch (eco/floor_steps_rtl.patch),
applied after the settle floor's, and the testbench gets one too (eco/floor_steps_tb.patch). The
configuration is signoff/osuna_pme_b_metal.toml, with its layout in build/osuna_pme_b_metal, and its design
file (eco/floor_steps.json) names both pairs of patched copies and their synthesis with the banned cells
barred. The register as software sees it is given in OSUNA-PME interface, Settle interval.

Encoding and step
~~~~~~~~~~~~~~~~~

Revision B keeps the settle floor's flag (floor_raised_q), set by a write above 8, with its write enable,
its offset decode and its reset. The change adds a 3-bit step (floor_step_q) beside it, and the floor in use
is:

* 8 cycles while the flag is clear;
* 64 times the step while the flag is set, where step 0 stands for eight steps, so 512 cycles.

A write of 9 to 512 sets the step to the written value rounded up to a multiple of 64, so the floor is at
least the value written and less than that value plus 64. A write of 513 or more sets step 0, which is 512,
and SETTLE covers longer commit times. A write of 0 to 8 clears the flag as before, and the step it leaves is
never read. The step takes the same write enable as the flag, so a write with one byte strobe changes
neither. It has no reset: a core reset clears the flag, and every reader of the step (the read-back and the
compare) is gated by the flag.

In the floor in use, bit 9 is the flag with a zero step, bits 8 to 6 are the step while the flag is set,
and bit 3 is the clear flag. Bit 3 is therefore revision B's term as it stands, and only bits 9 to 6 change
in the read-back and in the settle interval in use.

Cells
~~~~~

The change needs 40 gates and 3 registers:

=============================  ======  ===================================================================
Part                           Cells   Function
=============================  ======  ===================================================================
step registers                 3       floor_step_q, spare scan registers of clk
next step                      3       hold, or take the written step on the flag's write enable
rounded count                  8       WDATA[8:6] plus a carry from any of WDATA[5:0]
written under 512              4       WDATA[15:9] all zero, with the flag's write enable
512 in bit 9                   4       flag set and step 0, for the read-back and cfg_settle_q[9]
read-back, bits 8 to 6         5       the step while 0x018 is read with the flag set
compare                        11      SETTLE[8:6] under the step, or step 0, with the flag set
settle interval, bits 8 to 6   5       the step when SETTLE is under the floor, out of reset
=============================  ======  ===================================================================

It reuses revision B's gates wherever they already hold the function: the flag's write enable and the
offset decode of 0x018, SETTLE[15:9] and SETTLE[8:3] all zero in the compare's AND tree, every gate in front
of cfg_settle_q's D pins, and the read data's AND terms with their enable gates. Against the spares, by cell,
with the substitutions used (metal/floor_steps.txt gives the logic):

==============  ======  ==============================  ==========================
Cell            Needed  In the 8 clusters nearest        Taken (draft)
                        the register unit
==============  ======  ==============================  ==========================
SDFHx2          3       16                              3
NAND2           2       16                              2
NOR2            7       16                              7
AND2            2       8                               2
OR2             3       8                               3
NAND3           7       8                               7
NOR3            1       8                               1
XOR2            2       8                               2
XNOR2           1       8                               1
OAI22           5       8                               5
AO22 (mux)      5       8                               5
INV             5       24                              5
==============  ======  ==============================  ==========================

Substitutions: ANDs of complemented inputs are NOR2s (the flag with a zero step, the carries), the step's
hold-or-write select is one OAI22 of complements, the read-back of bits 8 and 6 joins its term to the
inverted AND term by an OAI22, and bit 7's to the NAND2 that ends its term by a NAND3. AO22s serve only where
the true step is needed, in two majorities of the compare and the three selects into cfg_settle_q, after
inverters on the step registers' QN.

Revision B set aside the 8 clusters nearest the mean place of the register unit's registers when it sized
its spares (Revision B, Spares), and the change takes its spares from those 8 alone (``within`` in the
description). The 8 are spare_00, 01, 03, 53, 58, 59, 60 and 61. Three of them, spare_58, 59 and 60, were
added in revision B's last sizing round at one site beside the register unit, 10.7 um from it, so they
count as three clusters but serve one spot. The change takes 6 cells from them (2, 1 and 3), and 37 from
the other five. With the 8 clusters in use, the reach to the remaining 54 complete clusters is 22.86 um at
worst (a tap cell at the east edge of the north band, 22.86 um from spare_24), against 25 um; the draft and
the final layout give the same figure (``make spares``).

Pin moves on revision B
~~~~~~~~~~~~~~~~~~~~~~~

The read-back terms of bits 9 and 3 share their read-select cells with other registers, so no cell of
revision B is cut off. The change moves 9 pins of revision B's gates and registers, each found by a path of
pins from a register (metal/floor_steps.txt):

* the read-back of bit 9, an OA332 term, reads 512 in place of the flag;
* the read-back of bits 8 to 6 joins the step at the last gate before the read-data register, the AO32
  that loads it;
* the compare's OA21, which read the flag, reads the flag with SETTLE[8:6] under the step, so that
  revision B's AND tree gives SETTLE under the floor in use, and every bit of cfg_settle_q takes it;
* the gate in front of cfg_settle_q[9] reads 512 with SETTLE under it, in place of the flag;
* cfg_settle_q[8:6] take their D from AO22s that add the step while SETTLE is under the floor.

Timing of the draft
~~~~~~~~~~~~~~~~~~~

The draft change list was routed on revision B and timed with the raised extraction before the RTL patch
was fixed (metal/floor_steps.txt as committed with this section; ``metal/net_timing.tcl`` on revision B and
on the draft, and the stage's own report):

==========================================  ===================  ===================
Paths through the change                    Setup at SS (ps)     Hold at FF (ps)
==========================================  ===================  ===================
compare and select into cfg_settle_q        +62.7                +68.0
read-back of 0x018 into rsp_rdata_q[9:6]    +152.8               +49.7
step registers' next state                  +169.7               +16.6
whole layout, the router's timer            +36.6 (revision B:   +7.25 (revision B:
                                            +36.6)               +7.25)
==========================================  ===================  ===================

The compare is a chain of majorities behind an AND of the lowest bit, then the NOR2 that replaces the
flag in revision B's AND tree. The slowest path starts at a step register: its inverter, an OR2 and two
AO22s of the chain, two NOR2s, revision B's OA21, AND5 and AND3, the two gates in front of
cfg_settle_q[7], and the AO22 that adds the step, 13 stages of which 7 are spares. The spare register's
clock arrives 53 ps later than cfg_settle_q's, which the path pays as well. Revision B read +390.6 ps
through that AND tree, so the change takes about 328 ps of it. The
read-back of bit 8, the slowest term, fell from +230.5 to +152.8 ps. None of revision B's nets that the
change touches is on a port, and the least hold margin at FF through any of them was +18.5 ps before the
change (WDATA bit 7's complement), above the +8 ps under which review case F4 keeps a net out.

Proof and sign-off
~~~~~~~~~~~~~~~~~~

As in release 1.3, the equivalence checker proves the routed netlist equal to the patched RTL, with each
spare register named as the RTL register it holds, and its D taking the register's true next value.
Sign-off keeps ports, pins, pin order, outline, clock tree and base layers against revision B's DEF, and
no cell may be added, removed, resized or moved. The metal stage takes its base and the base's sha256 from
its configuration in metal/metal.mk, so release 1.3's layout still rebuilds byte for byte from the ECO
layout, and release 2.1's starts from revision B's routed DEF.

The targets beside every locked limit:

==================================================  ==================================================
Target                                              Bound
==================================================  ==================================================
floor step                                          at most 64 cycles
setup at SS, raised capacitance                     at least +30 ps
hold at FF                                          at least +6 ps
TT workload power, same workload and floor          at most revision B's + 0.05 mW (92.98 mW)
clock network power, same workload and floor        at most revision B's + 0.01 mW (5.309 mW)
spare reach after the change                        at most 25 um to a complete cluster
port skew                                           at most 30 ps
banned cells                                        none
equivalence                                         the routed netlist equal to the floor steps' RTL
==================================================  ==================================================

The workload does not write SETTLE_MIN, so its floor is 8 on revision B and on release 2.1 alike, and the
power bounds measure the change itself (review case F3). The cost of a 100-cycle commit time with the floor
written 100 is measured apart by the bench. Revision B's two power misses lie in its base layers, which no
metal change reaches, and they stay listed on revision B.

Revision C
----------

Revision C is a new base-layer build of release 2.1's function, the floor steps, with the fixes of three
faults that the RTL of every earlier release has. A descriptor that depends on a page that aborted is
skipped (`Descriptor order`_), the AXI4-Lite slave takes a transfer only on a handshake (`Clocks, resets and
modes`_), and a final copy of any length costs the copy engine no issue cycle (`Scheduler and hold rate`_).
The fixes add a slot state, a count of the descriptors that leave the queue, new terms in the next-round
stage and the bitmap's prepared row, spread over the slot table, so no metal-only change on revision B's
spares could carry them. They are a third RTL patch (eco/fixes_rtl.patch) and a testbench patch
(eco/fixes_tb.patch), applied after the settle floor's and the floor steps' (eco/sources.mk, design file
eco/fixes.json).

The layout is built in build/osuna_pme_c by revision B's flow and settings (the template in revb/revb.mk,
instanced in revc/revc.mk), with the same taps, spares and bounds. Outline, pins, pin order, macro places and
power grid come from the same scripts, and sign-off holds ports, pins, pin order and outline against
revision B's DEF (signoff/osuna_pme_c.toml), so the expander top keeps release 2.1's abstract. The netlist,
the clock tree and every mask change.

The last hold stage pads hold at FF against OpenROAD's extraction of the finished layout
(revc/reference_spef.tcl), the extraction that sign-off runs. On this flow's first layout of the floor
steps' RTL the router's own extraction read the AXI4-Lite inputs 4.1 ps better than sign-off (+8.9 against
+4.8 ps), and padding against OpenROAD's parasitics gave +7.2 ps as sign-off reads it (run 28). Revision B
keeps the stage as released, so that it rebuilds byte for byte.

The slot table reads the counted slot's state and round in the cycle in which the bitmap delivers a
count, and the result pushes the slot into the round FIFO across the table. The bitmap therefore gives the
counted slot decoded as well, one flop a slot, loaded from the same stage as the slot number, so that no
decode of the number lies on that path.

Revision C's targets are revision B's, beside every locked limit: setup at SS at least +30 ps and hold at
FF at least +6 ps with the raised capacitance, TT workload power at most 92.39 mW and clock network power at
most 4.966 mW, at most 1,750 hold cells and 40 on SRAM inputs, and a spare reach of 25 um with the 8
clusters nearest the register unit taken.

Revision D
----------

Revision D is a new base-layer build of revision C's function with the mends of two faults that revision C's
RTL has. A descriptor pushed before software has read the record of an aborted page that it overlaps is
skipped (`Descriptor order`_), and rounds and final copies of any length, one line included, keep the copy
engine busy (`Scheduler and hold rate`_). The mends change the slot table's states, the completion FIFO,
the next-round stage and the bitmap's prepared rows, so they are again an RTL patch
(eco/mends_rtl.patch) and a testbench patch (eco/mends_tb.patch), applied after revision C's
(eco/sources.mk, design file eco/mends.json).

The layout is built in build/osuna_pme_d by revision B's flow and settings (revd/revd.mk), with revision C's
last hold stage, which pads against OpenROAD's extraction. Sign-off holds ports, pins, pin order and outline
against revision B's DEF (signoff/osuna_pme_d.toml), so the expander top keeps release 2.1's abstract.
Detailed routing may start 50 ps short of hold at the fast corner on global routes, against revision B's
40 ps. On this netlist the tree's leaf nets to the copy engine's clock gates run up to 50 um, and global
routing prices them on the lower layers that it gives them, so the write-data registers' gates read up to 44
ps later than on the tree stage's estimates. The hold stages after detailed routing pad those paths on
extracted wires. The place stage puts a placement blockage over the rows of each bitmap channel above the
highest M6 VDD strap, about 8 by 5 um each, so that the repeaters go to rows that the M6 straps feed
(`Power grid and IR drop`_). Revision D's targets are revision C's.

Revision E
----------

Revision E is a new base-layer build of revision D's function with one change to the scheduler. A final copy
that finds no idle next-round stage takes the stage of the round prepared last, and that round is read again
before any other, so rounds keep the ready FIFO's order (`Scheduler and hold rate`_). The change is in the
slot table's next-round stages and comes, as revision D's mends did, as an RTL patch (eco/order_rtl.patch)
and a testbench patch (eco/order_tb.patch), applied after revision D's (eco/sources.mk, design file
eco/order.json). It is laid out as a new base-layer build rather than as a metal-only change on revision D's
spares.

The layout is built in build/osuna_pme_e by revision B's flow and settings with revision D's own settings
(reve/reve.mk): revision C's last hold stage, detailed routing from 50 ps short of hold on global routes, and
the bitmap channels' keep-out. Sign-off holds ports, pins, pin order and outline against revision B's DEF
(signoff/osuna_pme_e.toml), so the expander top keeps release 2.1's abstract. Revision E's targets are
revision D's.

Two settings are revision E's own. On this netlist the SRAM group taps cannot be placed by the lead at the
slow corner alone (`Clock taps`_). The east copy buffer pair's earliest driver at the fast corner, a read data
register on another branch, then led the pair by only 15.6 ps, and the next buffer up the branch gave the
pair up to 196 ps at the slow corner, enough to put hold buffers on all its outputs. The tree stage therefore
takes, for each tap, the tree net within 80 um whose own arrival leads the earliest driver by 60 to 100 ps at
the fast corner, and a buffer of the tap's kind at that net's nearest pin drives the wire to the tap. The
stage on extracted wires also repairs setup to 35 ps rather than 5, since with 5 ps a settle deadline path
of the slot table was left at +14.5 ps (run 36).

Protocol model
--------------

Pre-copy, hold, drain and remap ordering is the block's main job, so it is model-checked in Murphi before the
slot, snoop and quiesce RTL is written. The models, what they check, what they leave out and the decisions
they forced are given in OSUNA-PME protocol models. Each counterexample found there becomes a testbench test.

Verification
------------

The self-checking top-level testbench and its reference model are written from this plan and OSUNA-PME
interface by someone other than the RTL's author. It checks every destination line and its poison at each
remap against the last host write accepted before the hold. The runs are:

============  ================================================  ================================================
Run           Drives                                            Checks
============  ================================================  ================================================
workload      a sustained queue of pages under host writes      cycles per line (at most 4.0), convergence of
                                                                every page, first-pass cycles, hold length,
                                                                snoop acceptance during holds, and the activity
                                                                for power
late_commit   a fabric that commits host writes up to SETTLE    the destination line by line at each remap
              late and returns responses out of order, with
              writes aimed at lines being re-copied
interleave    read beats interleaved across IDs at full rate    progress under a watchdog, data and poison
errors        SLVERR and DECERR in mid-page on reads and        abort records, no write of an aborted page's
              writes, then a new descriptor into the same slot  data, the new page intact
resets        each reset alone in mid-copy, mid-hold and        the reset behaviour above, and an access on each
              mid-transfer                                      port in the first cycle after each reset ends
lite_traffic  register traffic at the full AXI4-Lite rate       every push lands once and every response arrives
backpressure  fabric ready low, remap_ready held low, a full    the hold stays, other pages go on, and writes to
              completion FIFO                                   other pages pass at one every two cycles
============  ================================================  ================================================

Besides these, a shift simulation goes through every scan chain, and a short four-state simulation checks
that no control output is unknown after reset. Sign-off is the ``signoff`` command with the block's
configuration in signoff/, at every target on the frozen database and again on the ECO database.
