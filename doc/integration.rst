OSUNA-PME integration notes
===========================

These notes are for the expander top that places osuna_pme. The block is one flat macro of 216.162 x
145.530 um with its supply pins on M9 and its signal pins on M4 (west and east edges) and M5 (north and
south edges). The database that goes to the expander top is revision E (osuna_pme_e) of release 5.0, a new
base-layer build of revision D's function with one change to the scheduler (OSUNA-PME plan, Revision E).
What is seen at the ports and registers is specified in OSUNA-PME interface, and the inside is described in
OSUNA-PME plan. Earlier releases handed over the frozen and ECO layouts, the metal-only layout of release
1.3, revision B of release 2.0, the floor steps of release 2.1 (osuna_pme_b_metal), revision C of
release 3.0 and revision D of release 4.0, all with the same outline, pins, pin order, macros and feedthrough
stages.

Against release 4.0, revision E changes every mask, the netlist, the parasitics and the timing views, with
the clock latency in them (below). No port, pin place, pin order, outline or budget changes: sign-off holds
ports, pins, pin order and outline against revision B's DEF, the base layers of release 2.1. Firmware written
for release 4.0 keeps working unchanged. Rounds now start in the order in which their pages became ready, so
with the settle interval in use unchanged first passes start in push order (OSUNA-PME interface, Pre-copy).
Firmware written for release 2.1 needs the two additions of release 4.0: a completion record with the aborted
bit set and response code 00 is a descriptor that was skipped and not carried out, because it depends on a
move that aborted, and a move that overlaps an aborted or skipped one runs only if it is pushed after software
has read that one's record (`Skipped descriptors`_).

Clocks
------

``clk`` is the 1.1 GHz core clock (909 ps). ``lite_clk`` is ``clk`` divided by two outside the block and
must be synchronous to it, with every rising edge of ``lite_clk`` aligned at the pins to a rising edge of
``clk``. The block times the two as related clocks, and the AXI4-Lite slave and ``irq`` run on ``lite_clk``
alone. A divider at the top therefore has to be balanced so that the two arrive at the pins together,
within the top's own clock uncertainty. Both pins are on the north edge, near its centre.

The latency from each clock pin to the registers is that of the block's own trees. The table gives the
mean arrival at the registers, as sign-off's clock check measures it on each final database of release
1.2, and for the frozen layout the earliest and the latest from the project's port-skew check
(``make port-skew``). The top's tree should treat the block as a sink with this insertion delay.

==========  ======  ========================  ====================  ====================  ====================  ===================  ===================
Clock       Corner  Frozen layout (run 17)    ECO layout (run 17)   Revision B (run 24)   Revision C (run 29)   Revision D (run 35)  Revision E (run 37)
==========  ======  ========================  ====================  ====================  ====================  ===================  ===================
clk         SS      251.0 ps (230 to 273)     259.0 ps              268.3 ps              283.0 ps              274.2 ps             267.1 ps
clk         FF      154.3 ps (139 to 170)     159.3 ps              164.5 ps              173.3 ps              170.6 ps             166.4 ps
lite_clk    SS      261.3 ps (259 to 266)     262.8 ps              274.4 ps              294.8 ps              294.3 ps             272.6 ps
lite_clk    FF      152.2 ps (151 to 154)     152.9 ps              158.8 ps              171.1 ps              170.9 ps             158.1 ps
==========  ======  ========================  ====================  ====================  ====================  ===================  ===================

Revision B's tree is its own, so a top balanced to release 1.3's views must take revision B's new latency
from its views: clk arrives 9.2 ps later at SS and 5.2 ps later at FF than in the ECO and metal-only
layouts. Revision C's tree is its own again, and clk arrives 14.7 ps later at SS and 8.8 ps later at FF than
in revision B and the floor steps' layout (run 29), so a top balanced to release 2.1 must take revision C's
latency from its views. Its SRAM clocks lead the registers that drive them (56 to 97 ps at SS), inside the block.
Revision D's tree is its own again: clk arrives 8.8 ps earlier at SS and 2.7 ps earlier at FF than in
revision C, and lite_clk 0.5 and 0.2 ps earlier, so a top balanced to release 3.0 must take revision D's
latency from its views. Its port registers lie within 28.4 ps of clk's mean at SS by sign-off (run 35) and
within 20.7 ps by the project's port-skew check. Revision E's tree is its own again: clk arrives 7.1 ps
earlier at SS and 4.2 ps earlier at FF than in revision D, and lite_clk 21.7 and 12.8 ps earlier, so a top
balanced to release 4.0 must take revision E's latency from its views. Its port registers lie within 20.7 ps
of clk's mean at SS by sign-off (run 37) and within 19.7 ps by the project's port-skew check. Its SRAM clocks
lead the mean of the registers that drive them by 96 to 157 ps at SS on routed wires, inside the block
(OSUNA-PME plan, Revision E).

The metal-only layout keeps the ECO layout's clock tree (sign-off's frozen check, run 21), and its clock
check gives the same means within 0.1 ps (clk 259.1 ps at SS and 159.3 ps at FF).

Release 1.1 gave 253.9 and 156.3 ps for clk and 273.9 and 158.6 ps for lite_clk in its frozen layout (run 12,
port-skew check). The port registers of every group lie within 20.0 ps (ECO 22.4 ps) of their clock's mean at
SS and within 14.4 ps (ECO 15.6 ps) at FF, so the block keeps them at the mean and clocks no group early. In
revision B they lie within 15.1 ps at SS and 15.5 ps at FF (sign-off's port skew 17.3 ps).

Scan shift runs both clocks at 200 MHz.

Resets
------

``rst_n`` resets the core and the AXI4 link, and ``lite_rst_n`` the AXI4-Lite slave and its link. Each is
asserted asynchronously at its pin and released through a two-flop synchronizer of its own clock. Each can
be asserted alone, in mid-traffic, and what the block does then is given in OSUNA-PME interface, Resets.
Each reset must stay low across at least three rising edges of its own clock at the pin. A shorter pulse
still resets the block, but it acts after the pin is high again and can drop a transfer made in the first
cycle after the release. Because ``rst_n`` is also the AXI4 link's reset, the fabric port must reset with
it, and no response of a transaction from before the reset may arrive after it.

The settle interval and the fabric
----------------------------------

The engine cannot see when the fabric commits a host write. It assumes that a write accepted at a snoop
port commits within the settle interval in use, the larger of SETTLE (0x00C) and the floor in SETTLE_MIN
(0x018). If a write commits later, a round or the final copy can read the line before the write lands, and
the page is remapped with the old data of that line. No error is reported.

In the metal-only layout of release 1.3, SETTLE_MIN is a register that software writes. It resets to 8
cycles, so a block whose firmware never writes 0x018 behaves cycle for cycle as release 1.2. A write of the
fabric's longest commit time in ``clk`` cycles raises the floor to 512 cycles when that time is above 8
(OSUNA-PME interface, Settle interval, gives the rounding). Firmware must therefore write SETTLE_MIN once
after each core reset, before it enables the engine, whenever the fabric can commit a host write more than
8 cycles after its acceptance at the snoop port. Nothing else changes for the top: the ports, pins, pin
order, clocks, timing budgets and views are those of the ECO layout.

In the floor steps' layout of release 2.1, a write of a commit time of 9 to 512 cycles sets the floor to
the next multiple of 64 at or above it, and a write above 512 sets 512 (OSUNA-PME interface, Settle
interval). Firmware written for release 1.3 needs no change: it writes the fabric's commit time as before
and gets a floor that is at least that time, and it reads back the floor in use, which is now the stepped
value (128 after a write of 100, where release 1.3 and revision B read 512). A fabric that commits every
host write within 100 cycles then costs about 1,310 cycles less a page and 390 cycles less a hold than with
release 1.3's floor of 512 (the bench's floor_cost measurement, run 26). The rule to write SETTLE_MIN after
each core reset, before the engine is enabled, stands.

In the frozen and ECO layouts of release 1.2, SETTLE_MIN is read-only and reads 8. With them the expander
must guarantee that the fabric commits every host write within 8 ``clk`` cycles, or software must program
SETTLE above the fabric's commit time.

Skipped descriptors
-------------------

When a move aborts on an error response, the page stays in its source frame and is not remapped. Revisions D
and E then skip every descriptor pushed before software has read the abort's record from COMPLETE that has the
same page or shares a source or destination frame with it, and every descriptor that depends in the same
way on a skipped one (OSUNA-PME interface, Descriptors and slots). A skipped descriptor copies nothing, sends no remap and ends with its own
completion record (valid, aborted, response code 00, its page tag), counted in PAGES_ABORTED. Software reads
it as a move that did not happen, so the page is where it was before that descriptor, and may push the move
again once it has read the records of the earlier descriptors that the move overlaps. If every slot ends up
held by aborted or skipped pages with descriptors still queued, the block skips every descriptor then queued
rather than stop. Revision C kept the dependency only while descriptors pushed before the record entered
the FIFO were queued, so a move pushed after that and before the read could overwrite the frame in which the
page still lived, and earlier releases ran every such descriptor. A record whose read response is lost to
an AXI4-Lite reset counts as read, so after such a reset firmware must not push a move that overlaps a page
whose record it may have lost.

Port timing
-----------

The block is timed with the specification's budgets, counted from the mean clock arrival at the port
registers. Each group's minimum input delay is 0, and inputs are driven by a BUFx4 and outputs load 5 fF.

================  ===============  ===========================================
Ports             Clock            Input and output delay (max)
================  ===============  ===========================================
``snoop*``        ``clk``          410 ps
``m_axi_*``       ``clk``          455 ps
``remap_*``       ``clk``          320 ps
``s_axil_*``,     ``lite_clk``     910 ps
``irq``
``ft_*``          ``clk``          500 ps at each end
``scan_*``        ``clk``          40% of the period in functional mode; every port 40% of the 5 ns
                                   period in scan shift
================  ===============  ===========================================

An input port whose minimum delay of 0 needs more hold time has one hold cell of its own behind its port
buffer (two or more on a few ports), so the top can drive the pins straight from its registers. The table
gives the worst hold slack at the inputs of each group, at the fast corner with 5% OCV and 8 ps of
uncertainty, from the project's hold report (``make hold-slack``) on the databases of run 17, on
revision B (run 24), on revision C (run 29), on revision D (run 35) and on revision E (run 37), timed on the
flow's own extraction.

==============  ==============  ==============  ==============  ==============  ==============  ==============
Inputs          Frozen layout   ECO layout      Revision B      Revision C      Revision D      Revision E
==============  ==============  ==============  ==============  ==============  ==============  ==============
``ft_in``       +11.8 ps        +11.1 ps        +8.0 ps         +6.9 ps         +12.5 ps        +10.3 ps
``m_axi_*``     +11.4 ps        +10.6 ps        +7.1 ps         +7.7 ps         +12.7 ps        +10.2 ps
``snoop*``      +11.8 ps        +11.6 ps        +9.2 ps         +17.9 ps        +13.9 ps        +10.4 ps
``remap_*``     +48.9 ps        +51.0 ps        +75.9 ps        +63.2 ps        +78.4 ps        +56.8 ps
``s_axil_*``    +6.6 ps         +6.7 ps         +8.2 ps         +9.7 ps         +9.6 ps         +7.8 ps
``scan_*``      +14.7 ps        +15.6 ps        +12.4 ps        +11.5 ps        +12.2 ps        +10.7 ps
==============  ==============  ==============  ==============  ==============  ==============  ==============

Revision B pads its input ports on extracted wires only, to 7 ps at FF, and then once more as sign-off reads
them, so its inputs keep less hold in hand than the earlier layouts and take 1,660 hold cells in all against
2,050 (plan, Revision B).

Sign-off's own timing, on its own extraction, reads the worst input at +6.7 ps on u_lite.cmd_wdata_q[17]
(an AXI4-Lite write data bit) in the frozen layout and +6.9 ps in the ECO layout. In revision B its worst
hold is +6.6 ps, between registers of the slot table, and every input reads more. In revision C it is +7.2
ps, on a scan path between two of the slot table's frame registers, and every input reads more; its last
hold stage pads against the extraction that sign-off runs (OSUNA-PME plan, Revision C). Revision D, which
keeps that stage, reads +7.2 ps (run 35), and revision E +7.1 ps, between two registers of the copy engine
(run 37). In release 1.1 the
worst input was +5.7 ps in the frozen layout and +5.5 ps in the ECO layout (run 12). Flat timing at the
top has been measured at 4 to 6 ps worse for hold inside a block than the block alone, so the top should
keep its own hold margin at these pins. Registers behind each port group share one clock arrival within
30 ps of the mean, and the timing views carry the rest.

Feedthrough
-----------

The 544-bit read-return bus enters on the west edge (``ft_in``) and leaves on the east edge (``ft_out``),
two ``clk`` cycles later, through two register stages with no reset. Bit *i* is at the same height on
both edges, bit 0 at the south, spread over the full height of the core on M4. The committed pin order,
one line a bit with the west and east pin, is the file that both neighbours route to, and it is handed
over with the views.

Supply and IR drop
------------------

VDD and VSS are pins on M9 straps over the whole block. The block's grid runs from the M1 and M2 rails
through M5 and M6 straps to M8 and M9. The static drop inside the block, with the specification's power
for each macro and the cells' power from the workload run, is 2.15% on VDD and 1.50% on VSS in the frozen
layout and 2.19% on VDD and 1.51% on VSS in the ECO layout (run 17), against the specification's
2.5% a rail. That figure takes the supply as ideal at every M9 strap of the block, so the top must reach
all of them. The top's own drop at the block's pins adds to the block's, so the expander's IR budget must
leave the block this share. If that budget is also 2.5% a rail, measured at the bumps, the top's grid
down to the block's pins has 0.31% (2.2 mV at 0.7 V) left on VDD and 0.99% on VSS. Revision B draws more
and drops 2.36% on VDD and 1.51% on VSS (run 24), which leaves the top 0.14% (1.0 mV) on VDD. Revision C
drops 2.40% on VDD and 1.50% on VSS (run 29), which leaves the top 0.10% (0.7 mV) on VDD. Revision D keeps
cells out of the bitmap channels' top rows (OSUNA-PME plan, Power grid and IR drop) and drops 1.94% on VDD
and 1.51% on VSS (run 35), which leaves the top 0.56% (3.9 mV) on VDD. Revision E keeps them out too and
drops 1.98% on VDD and 1.50% on VSS (run 37), which leaves the top 0.52% (3.6 mV) on VDD.

Scan
----

There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, enabled by ``scan_en``. Chains 0 to 14
hold the ``clk`` registers, the 100 spare registers among them (924 or 925 each), and chain 15 the 93
``lite_clk`` registers alone. The chains follow the clock tree, so their order differs from release to
release, and the tester's patterns must be made from the release's own netlist. Every flop is an SDFHx2,
whose QN output feeds the next scan input, so a chain of odd length inverts and the others do not (in
release 1.2, chains 6, 8, 9 and 13 have 924 registers and do not invert). In revision B, with 124 spare
registers, chains 0 to 14 hold 926 or 927 registers, and chains 0, 1, 6, 8, 11 and 14 (927) invert. In
revision C, with 116 spare registers, chains 0 to 14 hold 930 or 931 registers, and the chains of 931
invert. In revision D, with 130 spare registers, chains 0 to 14 hold 954 or 955 registers, and chains 5 and
14 (955) invert, as chain 15 does. In revision E, with 122 spare registers, chains 0 to 14 hold 953 or 954
registers, and chains 3, 4, 5, 7, 10 and 11 (953) invert, as chain 15 does. In scan shift every SRAM is
held off and every clock gate passes the clock. ``test_mode`` is not used inside the block. The resets'
synchronizer flops are on the chains, so the tester controls both resets through them. A spare register
captures 0 in every capture cycle, since its D is tied low.

Spare cells and metal-only changes
----------------------------------

The frozen, ECO and metal-only databases hold 50 clusters of spare cells in their base layers
(OSUNA-PME plan, Spare cells): 1,050 cells and 135.6 um2, with every standard cell of the frozen and ECO
layouts within 25 um of a complete cluster. The metal-only layout uses 48 of them and leaves 42 clusters
complete. Revision B holds 62 clusters, 1,302 cells and 168.1 um2, placed so that every cell stays within
25 um of a complete cluster also when a change takes the 8 clusters nearest the register unit, as the
settle floor did (worst reach 22.9 um either way, run 24). Revision C holds 58 clusters, 1,218 cells and
157.3 um2, with a worst reach of 22.84 um either way (run 29). Revision D holds 65 clusters, 1,300 cells
and 165.8 um2, with a worst reach of 22.81 um either way (run 35), and revision E 61 clusters, 1,281 cells and
165.4 um2, with a worst reach of 22.86 um either way (run 37). Their spare maps mark every spare free. Each cluster has two spare scan registers, 17 gates and its own TIEHI and TIELO cells. The gates'
inputs are tied and their outputs are open. The spare registers are on the scan chains and clocked from
leaves of the clk tree, with D tied low. ``make spares`` reports the spares of a layout by cell and region,
their tie nets and the reach, and ``make handoff`` writes the spare map (osuna_pme_spares.txt) of each
database: every spare instance with its cell, place, cluster, use and the net on each input pin.

The metal-only stage that this section describes (metal/) made the changes of releases 1.3 and 2.1. It is
not in the build of release 3.0 and runs in a checkout of commit 0cf0797, so a metal-only change on revision
C needs its template instanced for revision C's layout first. There, a fix found after the masks are made
was taken on the ECO database by wires alone. It is written as a change list, a text file with one pin move
a line, ``INSTANCE/PIN NET`` (``-`` leaves the pin open), and a line ``net NAME`` for each net that it adds. For example, the rehearsal of run 18 rebuilt the buffer
load_slew8506 of the ECO layout from two spare inverters of cluster 27, 0.47 um away:

::

    net spare_27_inverter_pair
    spare_27_inverter_0/A net4655
    spare_27_inverter_0/Y spare_27_inverter_pair
    spare_27_inverter_1/A spare_27_inverter_pair
    load_slew8506/Y -
    spare_27_inverter_1/Y net7932

``make metal-check-change METAL_CHANGE=FILE`` checks the list against the ECO layout without routing. It
refuses a list that names a cell the layout does not hold or any operation on a cell, and one that would
leave a net with two drivers, or with loads and no driver. ``make metal METAL_CHANGE=FILE`` then moves the
pins and routes only the nets that they touch, with the few neighbours that the router moves. It checks
placement, antennas and wiring, confirms that every cell, fill included, stands as at the start, and
writes build/osuna_pme_metal/2_final (DEF, netlist, GDS, SPEF with the raised rules, and timing at SS and
FF). The layout is judged with signoff/osuna_pme_metal.toml, which keeps the ECO layout's base layers, ports,
pins, pin order, outline and clock tree, and allows no cell added, removed, resized or moved. For a
functional fix, equivalence is against the fixed RTL and its synthesized netlist, and the testbench runs on
the fixed RTL, each named by the configuration's own design file.

Release 1.3 makes one such fix, the settle floor. Its logic is described gate by gate in
metal/settle_floor.txt, by the registers whose nets it joins and the kinds of spare it needs, and ``make
metal`` builds its change list from that description (metal/spare_logic.tcl), taking each spare by query.
The RTL and testbench changes are patches in eco/ that make applies to copies, ``make equiv-floor`` proves
the new netlist equal to the patched RTL, and ``make metal-checks`` runs the project's own checks on the
new layout. The stage refuses any base other than the ECO layout of release 1.2, so a metal-only change on
revision B needs the stage given revision B's database and its own check of that base first; that has not
been written. The change rerouted 122
nets (run 20), and the configuration bounds them at 150. ``make metal METAL_CHANGE=FILE`` takes another
list, such as the rehearsed change of release 1.2, which keeps the function (``make equiv-metal``).

On the layout of a metal-only change, ``make spares`` and the spare map take its change list as
``SPARE_CHANGE=FILE``. A spare is in use when the list moves one of its pins. The report then checks that
every move of the list is in the layout, judges the other pins of a spare in use as before, counts the
spares in use and left by cell and by cluster, and measures the reach from the complete clusters that
remain. A cluster with a spare in use is no longer complete. The 25 um reach was set for a layout whose
clusters are all complete, so with a change list a miss is printed and fails the report only when
``REACH_LIMIT`` is given. The map marks each spare as used or free.

Views
-----

``make handoff`` writes revision E's views in build/handoff/e, timed with the raised extraction, with its
spare map, in which every spare is free. The views of the earlier databases, revision D's included, are
written by ``make handoff`` in a checkout of their release's commit.

============================  ==========================================================================
View                          Contents
============================  ==========================================================================
osuna_pme.gds                 the layout, with the SRAMs as empty cells of their kit names
osuna_pme.lef                 the abstract, with every used layer blocked
osuna_pme_SS/TT/FF.lib        timing views, each written in a session of its own, from the functional
                              SDC without set_driving_cell
osuna_pme_SS/TT/FF.spef       parasitics (the kit has one set of extraction rules, so the three are the
                              same extraction)
osuna_pme_func/shift.sdc      the constraints of each mode as the timer reads them
osuna_pme.v                   the final netlist, without taps and fill
osuna_pme_ft_pin_order.txt    the feedthrough pin order
osuna_pme_spares.txt          the spare map, generated from the database: every spare instance with its
                              cell, place, orientation, cluster, use (free or used) and input nets
============================  ==========================================================================

The SRAM macros of the kit have typical views only. Every figure for a path through a macro, in the
views and in these notes, is an estimate, and the drop near the macros is an estimate too.

Frozen and ECO databases
------------------------

The ECO database takes the kit update, which bans the smallest D and scan flops and every full-adder and
majority cell, and raises wire capacitance on M1 to M7 by 12%. Its views are extracted with the raised
rules.

============================  ==============================  ==============================
                              Frozen layout (run 17)          ECO layout (run 17)
============================  ==============================  ==============================
Extraction rules              the kit's                       M1 to M7 capacitance x 1.12
Banned instances              492 (448 FAx1, 44 MAJx2)        0
Cells without taps and fill   53,951                          55,793
Spare cells                   1,050 in 50 clusters            the same, in the same places
Hold cells                    2,039 (159.2 um2)               2,050
Utilization                   57.2%                           57.8%
Setup, func, SS               +31.2 ps                        +40.2 ps
Hold, FF                      +6.7 ps                         +6.9 ps
Static drop, worst rail       2.15%                           2.19%
Power, workload, TT           91.8 mW                         92.49 (+0.61%) mW
Wire length                   571,667 um                      573,719 um
Sign-off                      SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
============================  ==============================  ==============================

The ECO replaced each full adder by AOI21, OR2, AND2, XOR2 and XNOR2 cells and each majority cell by AO21,
OR2 and AND2. In all it added 2,334 cells, resized 49, moved 11 and rerouted
3,299 nets, as sign-off's comparison with the frozen layout counts them. Ports, pins, pin order,
outline, macros, clock tree, spares and both feedthrough stages are the same in both databases, and the
ECO netlist is proved equal to the frozen RTL. Both netlists hold the same 13,964 registers with the same
names (13,864 of the design's and 100 spares), so the scan chains and their order are the same too.

Release 1.1 handed over the layouts of run 12, with 52,065 and 53,968 cells, 1,217 hold cells in each,
setup of +39.1 and +36.9 ps, hold of +5.7 and +5.5 ps and 91.3 and 91.9 mW, and no spare cell. Its views
are rebuilt by ``make handoff`` in a checkout of commit 381a1b8 (README, Releases).

Release 1.0 handed over the layouts of runs 08 and 10, with 57,455 and 59,360 cells, 6,725 hold buffers
in each, setup of +47.3 and +38.5 ps, hold of +5.7 ps and 92.0 and 92.7 mW. Its views are rebuilt by
``make handoff`` in a checkout of commit 7402b9d (README, Releases).

Revision B database
-------------------

Revision B is built anew from the settle floor's patched RTL, with the kit update's banned cells barred in
synthesis and every later step and the raised extraction in every estimate (OSUNA-PME plan, Revision B).
Its views are extracted with the raised rules.

============================  ==============================  ==============================
                              Metal-only layout (run 21)      Revision B (run 24)
============================  ==============================  ==============================
Base layers                   release 1.2's ECO layout        new
Banned instances              0                               0, in the netlist of every stage
Cells without taps and fill   55,793                          56,599
Cell area                     9,535.1 um2                     9,585.3 um2
Spare cells                   1,050 in 50 clusters, 48 used   1,302 in 62 clusters, none used
Hold cells, on SRAM inputs    2,050, 384                      1,660, 2
Utilization                   57.8%                           58.0%
Setup, func, SS               +40.2 ps                        +48.3 ps
Hold, FF                      +6.9 ps                         +6.6 ps
Static drop, worst rail       2.19%                           2.36%
Power, workload, TT           92.50 mW                        92.93 mW (at most 92.39, missed)
Wire length                   576,234 um                      590,581 um
Sign-off                      SIGNOFF PASS, 30 passed         SIGNOFF OPEN, 28 passed,
                              (release run, run 22)           power goals open (run 24)
============================  ==============================  ==============================

Its netlist is proved equal to the patched RTL, and it holds the same 13,865 registers with the same names
as the metal-only layout's RTL, with the settle floor's register as a real flop (u_regs.floor_raised_q), and
124 spare registers, so the scan chains and their order are its own.


Floor steps database (release 2.1)
----------------------------------

The floor steps are built on revision B's routed database by wires alone (OSUNA-PME plan, Floor steps on
revision B): 43 of its spare cells, all in the 8 clusters nearest the register unit, are joined to the
settle floor's logic, and revision B's flag, write enable, compare and read terms are reused. Its views are
extracted with the raised rules, as revision B's.

============================  ==============================  ==============================
                              Revision B (run 24)             Floor steps (run 26)
============================  ==============================  ==============================
Base layers                   new                             revision B's, unchanged
Cells, fill included          408,356                         408,356, none moved or resized
Spare cells                   1,302 in 62 clusters, none      43 used (3 registers, 40 gates),
                              used                            54 clusters complete
Worst reach to a complete     22.9 um, also with the 8        22.86 um
cluster                       clusters nearest u_regs taken
Nets rerouted                 --                              95 (at most 120)
Setup, func, SS               +48.3 ps                        +48.3 ps
Hold, FF                      +6.6 ps                         +6.6 ps
Power, workload, TT           92.931 mW                       92.934 mW (at most 92.981)
Clock network power, TT       5.2987 mW                       5.2993 mW (at most 5.3087)
Port skew                     17.3 ps                         17.4 ps
SETTLE_MIN                    8 or 512                        8, or 64 to 512 in steps of 64
============================  ==============================  ==============================

Its netlist is proved equal to the floor steps' patched RTL, with the three spare registers that hold
u_regs.floor_step_q named as that register. They stay on their scan chains with SE, SI and QN as before, so
every chain keeps revision B's length and order. The captured values change where the floor's logic
changed, so the tester's patterns are made from this netlist. The spare map of the floor steps' views marks the 43 spares in use, and 125 spares are left in the 8 clusters near the register
unit, none of them in a complete cluster.
