OSUNA-PME interface
===================

OSUNA-PME copies 4 KB pages between the two memory tiers of the expander while the host keeps writing them.
Software queues page descriptors over AXI4-Lite. The engine snoops the two host write-request channels,
copies the page over its AXI4 master with pre-copy rounds, holds host writes to the page for the last copy,
sends one remap update and releases the writes. This page gives what is seen at the ports and registers,
fully enough to build a testbench from. The OSUNA-PME plan gives the inside.

All ports are on ``clk`` except the AXI4-Lite slave and ``irq``, which are on ``lite_clk``. ``lite_clk`` is
``clk`` divided by two outside the block, with both rising edges aligned at the pins. A "cycle" below is a
``clk`` cycle unless it says otherwise. Every valid/ready pair follows the AXI rule: a transfer happens on a
rising edge where both are high, and a source that raises valid keeps it and its payload stable until the
transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 1.1 GHz
   * - ``lite_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` / 2, edge-aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin; also the reset of the AXI4 link
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin; also the reset of the AXI4-Lite link
   * - ``snoop0_valid``, ``snoop0_ready``, ``snoop0_req``
     - in, out, in
     - 1, 1, 64
     - host write-request channel 0
   * - ``snoop1_valid``, ``snoop1_ready``, ``snoop1_req``
     - in, out, in
     - 1, 1, 64
     - host write-request channel 1
   * - ``remap_valid``, ``remap_ready``, ``remap_data``
     - out, in, out
     - 1, 1, 64
     - remap update to the translation block
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, with AWPROT and ARPROT (ignored)
   * - ``irq``
     - out
     - 1
     - interrupt, level, high while an enabled cause is pending
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 
     - 
     - AXI4 master write channels: 14-bit ID, 48-bit address, 256-bit data, WUSER poison
   * - ``m_axi_ar*``, ``m_axi_r*``
     - 
     - 
     - AXI4 master read channels: 14-bit ID, 48-bit address, 256-bit data, RUSER poison
   * - ``ft_in``, ``ft_out``
     - in, out
     - 544, 544
     - read-return feedthrough from the memory controller to the CXL layer
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, and the chip's test mode (not used inside the block); both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; chain 15 holds the ``lite_clk`` domain alone

Every output comes straight from a flip-flop. The feedthrough is the only path from an input port to an
output port.

Snoop ports
-----------

A snoop request is the host's write-request word. The engine reads only the page and the line from it:

.. list-table::
   :header-rows: 1

   * - Bits of ``snoopN_req``
     - Meaning
   * - 39:12
     - host page tag (host address bits 39:12)
   * - 11:6
     - line within the page
   * - 63:40, 5:0
     - not used

A page is live from the cycle after its descriptor is assigned to a slot until the cycle after its remap
handshake, or until its abort is taken. A write accepted in cycle *c* is marked dirty when its
page is live in cycle *c* + 1. The mark reaches the bitmap four cycles after acceptance, inside the limit
of five. Both ports mark independently, so two writes to one line on the two ports in one cycle both
count, and their order is free.

Outside a hold, and once out of reset, ``snoopN_ready`` is high in every cycle, so each port takes one
write a cycle.

Hold
~~~~

Up to HOLDS pages are held at once (CONFIG[19:16], 4 in this block), each from the start of its final
copy to its own remap handshake. While any page is held, both ports switch to checked acceptance:

1. ``snoopN_ready`` is low in a cycle in which no request is presented, and in the first cycle that a
   request is presented.
2. The request at the pins is compared with every held page in that cycle.
3. If it is none of them, ``snoopN_ready`` is high in the next cycle and the write is taken. Ready is
   then low again in the cycle after, for the next request.
4. If it is a held page, ``snoopN_ready`` stays low until that page's hold is released.

Writes to other pages therefore pass at one every two cycles on each port while any hold lasts, and a
write to a page that is not held is never refused beyond its one checked cycle. A write to a held page
that was accepted before the first cycle of its hold is marked as usual and copied by the final copy.

The hold ends in the cycle after the remap handshake (``remap_valid`` and ``remap_ready`` high on one
edge). A held write is accepted at the earliest in that cycle, and is then not marked, since the page is no
longer live. The translation block has the new mapping by then, so the write goes to the destination.
On an abort the hold ends with no remap, within the bound given in `Errors`_. Each held page is
released on its own, and the others stay held.

Remap port
----------

.. list-table::
   :header-rows: 1

   * - Bits of ``remap_data``
     - Meaning
   * - 63:36
     - host page tag
   * - 35:0
     - destination frame

``remap_valid`` rises once for each page that finishes without error, after every line of the final copy
has had its write response. It stays high, with the data stable, until ``remap_ready``. While the
translation block holds ``remap_ready`` low, the page stays held and its slot stays busy. The engine goes
on copying other pages' rounds, and up to HOLDS pages in all can be held and finally copied, but their
remaps wait until this one is taken. Remaps are offered one at a time, and their order among held pages
is free.

AXI4 master
-----------

Each line is one read and one write, each an INCR burst of two 32-byte beats:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``ARID``, ``AWID``
     - {slot[5:0], buffer entry[7:0]}
   * - ``ARADDR``
     - {source frame, line[5:0], 6'b0}
   * - ``AWADDR``
     - {destination frame, line[5:0], 6'b0}
   * - ``ARLEN``, ``AWLEN``
     - 1 (two beats)
   * - ``ARSIZE``, ``AWSIZE``
     - 5 (32 bytes)
   * - ``ARBURST``, ``AWBURST``
     - 1 (INCR)
   * - ``ARCACHE``, ``AWCACHE``
     - 4'b0011 (normal, bufferable)
   * - ``ARPROT``, ``AWPROT``
     - 3'b000
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - high on the second beat

Beat 0 carries bytes 0 to 31 of the line and beat 1 bytes 32 to 63. ``WUSER`` of each write beat equals
``RUSER`` of the read beat that brought its data, so CXL poison is carried line by line and beat by beat.

Order and rate:

- The engine presents a new read address at most once every four cycles, and a new write address
  likewise, so a sustained page copy runs at one line every four cycles. After ARREADY or AWREADY has
  been held low, two address handshakes on that channel can come two cycles apart.
- Read responses may return in any order across IDs, and the beats of different IDs may interleave.
  Beats of one ID come in order, as AXI4 requires. ``RREADY`` comes from a flip-flop and may drop while
  the copy buffer's holding registers are full.
- Write data never goes ahead of its address: the beats of a line are sent after its AW handshake, in
  AW order.
- ``BREADY`` is high outside reset. Write responses may return in any order.
- Up to 256 lines are in flight at once, one for each buffer entry.
- The sustained rate needs the fabric's read plus write latency to stay under a bound that falls with the
  number of lines that pages re-copy a round (OSUNA-PME plan, Copy pipeline).
- Between two rounds of one page, all of the first round's reads and writes have completed, so two
  copies of one line are never in flight together.

Errors
~~~~~~

``RRESP`` or ``BRESP`` of SLVERR (2'b10) or DECERR (2'b11) aborts the page whose slot is in the ID.
EXOKAY counts as OKAY. On the first error of a page:

- the page stops being live, and its later errors are ignored,
- its hold, if the page is held, ends within eight cycles of the response handshake, and no remap is sent
  for it,
- a line of the page can still be presented on AR up to three cycles after the response handshake, and
  not later, because a line already handed to the copy engine is still presented and AXI does not allow
  a presented AR to be withdrawn,
- reads that return for the page free their buffer entries without a write.

First errors of several slots are reported one a cycle, lowest slot first. Each one reported ahead of a
page's adds a cycle to both bounds above, the last AR and the end of the hold. For example, when a read
response of slot 2 and a write response of slot 5 both carry SLVERR on one edge, slot 5 can still present
an AR four cycles later, and its hold ends within nine.

The completion record shows the abort and the response code. It is written once one settle interval has
passed since the error response and every line of the page has left the engine, that is, every read has
returned and every returned line has been written or dropped in its turn on the write channel. Behind a
long write queue this can take over a thousand cycles, and COMPLETE holds no record of the page until
then. The slot stays allocated at least until the record enters the completion FIFO
(`Descriptors and slots`_), so a new descriptor that takes the slot afterwards sees none of the old page's
responses.

AXI4-Lite registers
-------------------

The slave takes one transfer at a time. A write is taken when AWVALID and WVALID are both high:
AWREADY and WREADY rise together for one ``lite_clk`` cycle. A read is taken with ARREADY for one
cycle. If a write and a read are presented in the same cycle, the write goes first. The response comes
back a few ``lite_clk`` cycles later, and the next transfer is taken after the response handshake.
Byte strobes are honoured on read-write registers, byte by byte, except in SETTLE_MIN, whose 16-bit value
is taken only whole (`Settle interval`_). An address that is not in the table answers
DECERR, and reads 0. A write to a read-only register is ignored and answers OKAY. Bits outside a register's
fields read 0 and ignore writes. Addresses are byte addresses and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504D_0001
     - block identifier and version
   * - 0x004
     - CONFIG
     - RO
     - SLOTS
     - [7:0] number of slots, [15:8] queue depth (128), [19:16] HOLDS, pages held at once (4)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] enable: descriptors are assigned to slots only while set
   * - 0x00C
     - SETTLE
     - RW
     - 64
     - [15:0] settle interval in cycles. Values under the floor (SETTLE_MIN) act as the floor, and the
       register reads back what was written
   * - 0x010
     - THRESHOLD
     - RW
     - 4
     - [6:0] a round that leaves fewer dirty lines than this ends the pre-copy
   * - 0x014
     - ROUND_LIMIT
     - RW
     - 4
     - [3:0] most re-copy rounds after the first pass
   * - 0x018
     - SETTLE_MIN
     - RW
     - 8
     - [15:0] floor under the settle interval in cycles, 8 or a step of 64 up to 512, read as the floor
       in use. Written only with WSTRB[1:0] both set; see `Settle interval`_. 8 or 512 in release 1.3
       and revision B, read-only in the release 1.2 layouts
   * - 0x020
     - DESC_TAG
     - RW
     - 0
     - [27:0] host page tag of the next descriptor
   * - 0x024
     - DESC_SRC_LO
     - RW
     - 0
     - [31:0] source frame bits 31:0
   * - 0x028
     - DESC_SRC_HI
     - RW
     - 0
     - [3:0] source frame bits 35:32
   * - 0x02C
     - DESC_DST_LO
     - RW
     - 0
     - [31:0] destination frame bits 31:0
   * - 0x030
     - DESC_DST_HI
     - RW
     - 0
     - [3:0] destination frame bits 35:32
   * - 0x034
     - DESC_PUSH
     - WO
     - 
     - any write queues the descriptor held in 0x020 to 0x030. A read answers OKAY with 0
   * - 0x040
     - QUEUE_STATUS
     - RO
     - 0x0002_0000
     - [7:0] descriptors queued (0 to 128), [16] full, [17] empty, [31:24] slots in use
   * - 0x044
     - COMPLETE
     - RO, read pops
     - 0
     - [31] valid, [30] aborted, [29:28] response code of the abort (00 for a page that was remapped or skipped), [27:0] host page tag
   * - 0x048
     - PAGES_DONE
     - RO
     - 0
     - pages remapped since reset, wraps
   * - 0x04C
     - PAGES_ABORTED
     - RO
     - 0
     - pages aborted or skipped since reset, wraps
   * - 0x050
     - IRQ_STATUS
     - RO, W1C
     - 0
     - [0] completion record pending (reads as COMPLETE[31]), [1] a push was refused, cleared by a write
       with WDATA[1] and WSTRB[0] set
   * - 0x054
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0] enables for IRQ_STATUS[1:0]

``irq`` is high while a bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE. It is
registered on ``lite_clk``.

Descriptors and slots
~~~~~~~~~~~~~~~~~~~~~

A write to DESC_PUSH copies the descriptor registers into the queue tail. If the queue already holds 128
descriptors, the write answers SLVERR, nothing is queued and IRQ_STATUS[1] is set. Pushes are taken in
order, each exactly once.

While CTRL[0] is set, the queue head is assigned to the lowest free slot. Descriptors are assigned in push
order. The page then goes live. Its first pass starts at least SETTLE cycles later, so that host writes accepted
before the page went live have committed in the fabric before their lines are read. Clearing CTRL[0]
stops new assignments and lets pages already in slots finish.

Dependent descriptors run in push order. The head waits, and holds back every descriptor behind it, while
any slot that is not free holds the same host page, or a source or destination frame equal to the head's
source or destination frame. So a page moved from F1 to F2 and then back to F1 makes two migrations one
after the other, and a page moved into a frame that another page is leaving waits until that page has
finished. A slot is free again once its completion record has entered the completion FIFO, except after an
abort (below). The check takes one slot a cycle, so two assignments are at least SLOTS + 4 cycles apart.

A descriptor that depends on a page that aborted is skipped, because the page still lives in its source
frame. The slot of an aborted page stays taken after its record has entered the completion FIFO, and keeps
its page and frames for the check, until software has read that record from COMPLETE and every descriptor
pushed before that read has left the queue. A head that has the same page as such a slot, or a source or
destination frame equal to one of its frames, is skipped once no busy slot holds it back, so that the
records of one page keep their push order. A skipped descriptor takes a free slot as an assignment does,
never goes live, issues no AXI4 transfer and no remap, and writes a completion record of its own with the
aborted bit set and response code 00. Its slot then stays taken in the same way, so the descriptors that
depend on a skipped one are skipped too. A descriptor pushed after the read of COMPLETE that returned the
record of an aborted or skipped descriptor is never skipped because of that descriptor, so a move can be
pushed again once the records of the earlier descriptors that it overlaps have been read. Pushes and reads
of COMPLETE take effect in the order in which the AXI4-Lite slave executes them, one transfer at a time. A
record whose read response is lost to an AXI4-Lite reset counts as read, so after such a reset software must
not push a move that overlaps a page whose record it may have lost. QUEUE_STATUS[31:24] counts a slot
from its assignment to its record, so a slot that stays taken this way is not counted there.

If the head waits while no slot is free and every slot that is not free stays taken this way, no slot could
free before the head leaves. The slots whose records have been read then free at once, and every descriptor
queued at that moment is skipped in turn, whatever it overlaps. This happens only when about SLOTS pages have
aborted or been skipped with descriptors queued behind them.

For example, D1 = {P, F1 to F2} aborts in its first pass with the record (aborted, SLVERR, P), while no
descriptor is queued. Software pushes D2 = {P, F2 to F1} before it reads COMPLETE. D2 is skipped with the
record (aborted, 00, P), and P stays in F1 with its data. A descriptor D3 = {Q, F3 to F1} in place of D2 is
skipped in the same way, and Q stays in F3. Once software has read D1's record, and D2's where D2 was
pushed, a new push of D2 runs.

Completion records
~~~~~~~~~~~~~~~~~~

Each page ends with one record in a completion FIFO of 8 records: after its remap handshake, after its
abort, or when it is skipped (`Descriptors and slots`_). A read of COMPLETE returns the oldest record and removes it. It reads 0 when the FIFO is empty.
When the FIFO is full, a finished page keeps its slot until there is room, and other pages go on.
Records that wait for room enter the FIFO in a free order. A record whose read response is lost to an
AXI4-Lite reset is lost.

Pre-copy
--------

Each page goes through the following, with up to SLOTS pages in slots at once:

1. Round 0, the first pass, copies all 64 lines.
2. After each round, the page waits until every read and write of the round has completed and SETTLE cycles
   have passed since the round's last line was handed to the copy engine. The lines written by the host during the round are
   then counted.
3. If the count is under THRESHOLD, or ROUND_LIMIT re-copy rounds have run, the page goes to the final copy.
   Otherwise the next round copies just those lines.
4. Final copy: the page is held, SETTLE cycles pass, the lines written since the last round began are
   copied, their writes complete, and the remap is sent. The hold ends in the cycle after the remap
   handshake.

The engine issues one round at a time: final copies of held pages first, then the page that has waited longest
past its round barrier. Rounds other than final copies start in the order in which the engine finds their
pages ready: past the round barrier with lines to copy or, for a first pass, past the settle interval after
going live. The slot scan finds a page within SLOTS / 8 cycles and a re-copy round's count takes a few more,
so two pages that become ready within about ten cycles of one another may start in either order. While the
settle interval in use does not change, first passes start in push order.

A final copy's bitmap rows are read and held seven cycles after it gets one of the four next-round stages, at
once where a stage is idle. It then goes ahead of every round that has not started, and takes over the round
issuing where that round has two lines or more to go, which resumes after it. Without an idle stage it gets
the first stage that frees. It gets one sooner where the round issuing is not a final copy and has four lines
or more to go: it then takes the stage of the round picked last, within about ten cycles, and that round is
prepared again before any other round and keeps its place. At most two rounds wait to be prepared again this
way, and a final copy that would need a third waits for a stage to free. A final copy or a re-copy round with
no line to copy takes no turn of the engine. With the engine free, a page's first pass takes 256 cycles.

At the remap handshake, each line of the destination holds the data of the last host write to that line
that was accepted before the hold began, or the source's data where there was none, with its poison.

Settle interval
~~~~~~~~~~~~~~~

The engine counts its own reads and writes, but it cannot see when the fabric commits a host write. It
relies on the settle interval instead. A host write accepted at a snoop port in cycle *c* must have
committed in the fabric by cycle *c* + S, where S is the settle interval in use. That is, a read whose
address handshake is in cycle *c* + S or later must return the write. If it commits later, the
final copy or a later round can read the old line, and the write is lost without an error. The fabric's
longest commit time is therefore a figure of the expander's integration, which software gives the block.

The settle interval in use is the larger of SETTLE and the floor that SETTLE_MIN holds. The floor is 8
cycles after a core reset and never less, whatever is written, because a snooped host write reaches the
bitmap up to five cycles after acceptance and the rows of a round are read only once that has passed. The
settle interval is used by three waits: the first pass after a page goes live, the round barrier after each
parity flip, and the settle step of a hold.

The settle step of a hold lasts S cycles and begins in the cycle before the first cycle of the hold, which
is the last cycle in which a write to the page can be accepted. With the engine idle (no round issuing, held or
being prepared, and no other final copy waiting), the final copy's first read address is presented exactly
S + 11 cycles after the first cycle of the hold, and is taken in that cycle if ARREADY is high. Between the
end of the settle step and that cycle lie 12 cycles for the drain check, the request for the engine, the
read of the page's bitmap rows and the line scanner. They do not depend on S, the floor or the number of
lines to copy. The read comes later while the engine is busy or ARREADY is low, and a final copy with no
line to copy issues no read.

SETTLE_MIN sets the floor in steps of 64 cycles. A written value of 9 to 512 is rounded up to the next
multiple of 64, so the floor is at least the value written and less than that value plus 64:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Write to SETTLE_MIN, WDATA[15:0]
     - Floor, as read back
     - Note
   * - 0 to 8
     - 8
     - the base floor, also after a core reset
   * - 9 to 512
     - the multiple of 64 at or above the value
     - 64 for 9 to 64, 128 for 65 to 128 (a fabric that commits in 100 cycles), and so on up to 512
   * - 513 to 65,535
     - 512
     - saturated at the top of the range, where SETTLE covers longer commit times

The range reaches 512 cycles, past a slow fabric that commits a write about 400 cycles after acceptance
(a write of 400 gives 448). The step and its cell count are given in the plan (Floor steps on revision B).

Release 1.3 and revision B (release 2.0) hold one bit: a write of 9 or more gives 512, and a write of 0 to 8
gives 8. Firmware written for them keeps working on release 2.1 unchanged. It writes the fabric's commit
time as before and gets a floor that is still at least that time, only shorter than 512, and it reads back
the stepped value (128 after a write of 100, where those releases read 512). Firmware that checks the
read-back must accept any multiple of 64 from the value written up to 512.

The value is a 16-bit count, so a write changes the floor only with WSTRB[1:0] both set. WDATA[31:16] and
WSTRB[3:2] are ignored, and a write with WSTRB[1:0] not both set leaves the floor as it was. Every write
answers OKAY. A lite reset alone keeps the floor.

A wait takes its length when it begins and keeps it, so a write to SETTLE or SETTLE_MIN does not change a
first pass, a round barrier or a hold that is already waiting. A wait that begins more than four core cycles
after the write's response handshake (BVALID and BREADY) uses the new value. A page held while a floor
write lands therefore keeps the length of its settle step, and the next wait of any slot takes the new
floor.

In the release 1.2 layouts (the frozen and ECO databases), SETTLE_MIN is read-only. It reads 8 and ignores
writes, so their floor is 8 cycles and only SETTLE can lengthen the settle interval. SETTLE resets to 64 in
both releases.

Resets
------

Each reset is asserted asynchronously at its pin and released through a synchronizer, so it acts two or
three cycles of its own clock after the pin changes. A reset must stay low at its pin across at least
three rising edges of its own clock. A shorter pulse still resets the block, but it acts in the cycles after
the pin is high again. A response of a transfer cut by it can then appear in the first cycle after the
release, and a transfer taken in that cycle can be lost with the reset.

Core reset alone (``rst_n`` low):

- All migrations and holds are abandoned. The queue, the slots and the completion FIFO are emptied, and
  the core registers return to their reset values.
- ``snoopN_ready`` and ``remap_valid`` are low. A remap that was offered and not taken is withdrawn.
- The AXI4 master drives every VALID and READY low. ``rst_n`` is also the AXI4 link's reset, so the fabric
  port must reset with it and drop every outstanding transaction. No response of a transaction from before
  the reset may arrive after it.
- The AXI4-Lite slave holds AWREADY, WREADY and ARREADY low from the sixth cycle after ``rst_n`` falls,
  and a transfer that it had already accepted is answered with SLVERR (reads return 0). A transfer whose
  READY rose before the slave saw the reset (up to the third ``clk`` edge after the fall) is still taken at
  the next ``lite_clk`` edge, also where that edge comes after the release of a three-edge pulse. It is
  answered with its own response or with SLVERR, and the reset undoes its effect. This is the one case in
  which a port takes a transfer while the logic behind it is in reset.

AXI4-Lite reset alone (``lite_rst_n`` low):

- The slave ends the transfer in progress: BVALID, RVALID and the READY outputs go low, and the response is
  not given. A register access that had reached the core still completes there, but its response is
  dropped, so no response of a transfer from before the reset answers a later one. The first transfer
  after the release gets its own response.
- ``irq`` is low.
- The engine, the queue and the core registers keep running.

In the first cycle after a reset ends, every port may present a transfer. A port's ready rises at the
third rising edge of its clock after the pin is released, so a transfer presented in the first cycle after
the release is taken at the fourth edge. The AXI4-Lite slave also waits until the core has seen a lite edge
out of its own reset, so when both resets end together it takes the transfer at the fifth ``lite_clk``
edge.

Feedthrough
-----------

``ft_out[i]`` is ``ft_in[i]`` delayed by exactly two ``clk`` cycles, through two register stages with no
reset. The pins are spread along the west edge (``ft_in``) and the east edge (``ft_out``) in bit order, with
bit *i* at the same height on both edges, so that each wire runs straight across the block.

Test modes
----------

In functional operation ``scan_en`` and ``test_mode`` are low. In scan shift ``scan_en`` is high, every
SRAM's enables are held off and each clock gate passes the clock. ``test_mode`` is not used inside the block.
Every reset is synchronous, and the flip-flops of its synchronizer are on the scan chains, so the tester
controls the reset through them.
