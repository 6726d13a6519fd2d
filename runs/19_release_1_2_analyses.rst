Run 19: release 1.2's setup loss, SRAM clock leads and spare clock power
=========================================================================

This run changes no layout. It reads the frozen and ECO layouts of run 17 (commit 7a46d48) and the frozen
layout of run 12 (commit 381a1b8, release 1.1) from their build folders, with sign-off's own extracted
parasitics of each run. Timing is read in sign-off's order, one corner per session: the database, the
parasitics, the functional constraints, then the parasitics again. Six scripts were added for it:

==================================  =============================================================================
Script                              Gives
==================================  =============================================================================
``scripts/path_stages.tcl``         the worst setup path of each start and end pair, stage by stage, with each
                                    cell's place and its distance to the nearest spare cell
``scripts/compare_stages.py``       two such logs side by side, with the change grouped by cells kept, cells of
                                    another Vt or size, cells only in one layout, wires, clocks and checks
``scripts/macro_leads.tcl``         each SRAM's clock arrival, its drivers' arrivals and lead, and the hold cells
                                    in its input cones (``make macro-leads``, SS and FF, on the layout's own SPEF)
``scripts/cell_vt_count.tcl``       the full adders and majority cells of one database by Vt
``scripts/spare_tap_wires.py``      the wire that the spare registers' clock taps add to each leaf net, from a
                                    SPEF
``scripts/spare_clock_power.tcl``   the spare registers' power at TT on the workload activity, and what their
                                    pins and tap wires add to the leaf nets
==================================  =============================================================================

Each script stops with ``ANALYSIS FAIL``, ``TAP WIRE FAIL`` or ``COMPARE FAIL`` and a non-zero exit on a
missing file, a corner it does not know, a pin it cannot find or a log without its last line. They were
seen to do so on a missing SPEF, the corner XX, an unknown pin and, for the tap wires, on run 12's SPEF,
which has no spare register. They give figures and no verdict, so no bad input is kept in tests/cases.

Setup at SS: the write counters' carry chains in RVT
----------------------------------------------------

Release 1.1's worst path family (u_bitmap.count_slot to u_slots.fifo_count_q, +39.1 ps) is not release
1.2's. Its two worst endpoints read +70.2 and +71.1 ps in run 17, and the worst endpoint of count_slot[0]
there (u_slots.fifo_q[194]) reads +51.7 ps. The new family runs from the copy engine's B response
ID (u_copy.b_id_q) to the per-slot write counters (u_copy.count_q[slot][8] and [7]), through a ripple of
full adders. Sign-off's SS endpoint slacks, worst path into each endpoint:

=================================  ===========  ===========  =======
Endpoint                           Run 12 (ps)  Run 17 (ps)  Change
=================================  ===========  ===========  =======
u_copy.count_q[30][8]              +130.8       +31.2        -99.6
u_copy.count_q[11][8]              +112.3       +40.1        -72.3
u_copy.count_q[8][8]               +117.8       +46.2        -71.5
u_copy.count_q[27][8]              +118.8       +47.5        -71.3
u_copy.count_q[30][7]              +142.0       +47.6        -94.4
=================================  ===========  ===========  =======

26 count_q endpoints lie under +60 ps in run 17 against 9 in run 12, and 89 under +100 ps against 34. The
script reads the worst path at +31.12 ps, where sign-off reads +31.15 ps. On count_q[27][8] it reads
4.7 ps less than sign-off, all in one XOR2 arc, which was not chased.

The worst path, b_id_q[9] to count_q[30][8], stage by stage (SS, sign-off's parasitics of each run):

==============================================  ===========  ===========  ============
Part of the path                                Run 12 (ps)  Run 17 (ps)  Slack change
==============================================  ===========  ===========  ============
Launch clock at b_id_q[9]                       274.58       273.18       +1.40
Clock to QN                                     76.69        78.70        -2.01
Head of the cone, INV, AND2, two inverters      151.39       168.98       -17.59
from repair, AND3
AND2, FAx1 sum, NAND2, FAx1 (LVT in both)       166.55       166.46       +0.09
Six FAx1 carry stages (_062288_ to _062301_)    235.02       310.78       -75.76
XNOR2x2 _062304_                                39.13        53.11        -13.98
AND2x2 _062305_                                 21.59        22.15        -0.56
Wires                                           2.92         3.25         -0.33
Capture clock at count_q[30][8]                 228.59       236.29       +7.70
Uncertainty                                     -27.00       -27.00       0.00
Pessimism removed, setup time                   -10.77       -10.54       +0.23
Slack                                           131.97       31.12        -100.85
==============================================  ===========  ===========  ============

Sign-off's SS report of run 17 shows the carry stages in RVT::

     1    1.6047    0.0507    0.0333    0.6898 v _062286_/CON (FAx1_ASAP7_75t_L)
     1    1.4149    0.0750    0.0532    0.7430 ^ _062288_/CON (FAx1_ASAP7_75t_R)
     1    1.4544    0.0559    0.0516    0.7946 v _062291_/CON (FAx1_ASAP7_75t_R)
     1    1.4477    0.0770    0.0554    0.8500 ^ _062293_/CON (FAx1_ASAP7_75t_R)

and ``scripts/path_stages.tcl`` on run 12's layout the same stages in LVT::

    STAGE cell _062288_/CON                                     FAx1_ASAP7_75t_L       76.57 40.23 -    43.35   714.86
    STAGE cell _062291_/CON                                     FAx1_ASAP7_75t_L       77.00 39.69 -    37.40   752.37

The six carry cells and the XNOR2 are the same instances in the same places, in LVT in run 12 and in
RVT in run 17 (``FAx1_ASAP7_75t_L`` to ``FAx1_ASAP7_75t_R``). Each carry stage is 10 to 15 ps slower, and
together they cost 89.7 ps. At the head, repair built a different pair of inverters (rebuffer2857 and
rebuffer6589, both INVx1, against INVx2 rebuffer4989 and INVx1 rebuffer2857), which costs another 17.6
ps. The clocks gave 9.1 ps back, the capture clock arriving 7.7 ps later. No cell of the path moved more
than 1.5 um, and the wires changed by 0.3 ps. The head of the cone lies 4 to 7 um from the nearest spare
cell and the carry chain 16 to 18 um. The next four paths of the family show the same pattern:

=================================  ===========  ===========  ========  =====================================
Path (b_id_q to count_q)           Run 12 (ps)  Run 17 (ps)  Change    Cells LVT to RVT, their delay change
=================================  ===========  ===========  ========  =====================================
[9] to [30][8]                     +131.97      +31.12       -100.85   7, +89.7 ps
[13] to [11][8]                    +124.60      +40.03       -84.57    7, +68.9 ps (one adder RVT to LVT,
                                                                       -24.2 ps; two repair inverters,
                                                                       +76.9 ps)
[11] to [8][8]                     +124.72      +45.44       -79.28    6, +76.3 ps
[12] to [27][8]                    +135.27      +42.84       -92.43    6, +72.2 ps
[9] to [30][7]                     +141.93      +47.56       -94.37    7, +83.2 ps
=================================  ===========  ===========  ========  =====================================

The full adders and majority cells of each stage's database, by Vt (``scripts/cell_vt_count.tcl``):

======================  ==================  ==================  ================  ================
Stage                   FAx1 LVT, RVT,      FAx1 LVT, RVT,      MAJx2 LVT, RVT,   MAJx2 LVT, RVT,
                        run 12              run 17              run 12            run 17
======================  ==================  ==================  ================  ================
Floorplan (synthesis)   299, 148 (1 SLVT)   299, 148 (1 SLVT)   7, 37 (4 SLVT)    7, 37 (4 SLVT)
Global placement        52, 396             52, 396             11, 37            11, 37
Detailed placement      252, 196            52, 396             19, 29            7, 37
Clock tree              221, 227            52, 396             19, 29            7, 37
Final                   274, 174            52, 396             19, 29            7, 37
======================  ==================  ==================  ================  ================

As far as these data go, the cause is this. Timing-driven global placement turns 247 of synthesis's LVT full
adders into RVT in both releases. In release 1.1, repair at detailed placement, the tree and routing took
222 of them back to LVT. In release 1.2 the settings bar every FAx1 and MAJx cell from repair from the
spares stage on (plan, Hold cells), and a bar on a cell also stops repair from swapping an existing instance
to it, so the 396 RVT adders stay RVT and the write counters' carry chains are about 75 ps slower.

It is not known why global placement swaps these Vt, since it builds no cell, nor why the unbarred XNOR2
_062304_ ends in RVT (it was LVT after the tree stage of run 17 and RVT after routing). Nor is it known how
runs 15 and 16 (+41.6 and +27.6 ps) fit, since their layouts are gone and their adders' Vt was not counted.
Run 15 had no adder bar and run 16 barred the adders in global placement too, so the pattern is consistent
with the figures but unchecked. The clock trees of 558, 702 and 629 buffers are not the cause on this path,
where the clocks gave slack back. A bar that let repair swap the Vt of an existing adder but build no new
one could take most of the loss back, since the seven cells of the worst path cost 89.7 ps. The settings
have no bar of that kind, and no fix was tried.

SRAM clock leads and hold cells on SRAM inputs
----------------------------------------------

``scripts/macro_leads.tcl`` takes each SRAM's clock pin arrival and the arrivals at the registers whose
paths reach its inputs (the same drivers that the tree stage counts), all late arrivals at the corner
loaded. Lead is the drivers' mean less the SRAM's arrival. Hold lead is the earliest driver's early
arrival less the SRAM's late one, which is what the worst hold path into the SRAM starts from. Hold
cells are the instances named hold<number> in the input cones of the SRAM, the count that the hold buffer
report makes. No hold buffer master stands in the cones under another name. Run 17's frozen layout, on
sign-off's SS and FF parasitics:

======================  ======  ==========================  ======  ======  ======  ======  =====
SRAM                    Clock   Drivers, count, mean        Lead    Lead    Hold    Hold    Hold
                        SS      (first to last), SS         SS      FF      lead    lead    cells
                                                                            SS      FF
======================  ======  ==========================  ======  ======  ======  ======  =====
u_bitmap.u_port0_even   223.4   109, 285.7 (264.4-289.0)    62.4    36.7    +2.0    -3.8    0
u_bitmap.u_port0_odd    222.8   109, 285.7 (264.4-289.0)    63.0    37.0    +2.6    -3.4    0
u_bitmap.u_port1_even   221.7   109, 275.2 (259.8-288.4)    53.4    27.6    -1.6    -7.0    0
u_bitmap.u_port1_odd    220.7   109, 275.2 (259.8-288.4)    54.5    28.4    -0.6    -6.3    0
u_copy.u_buffer0        205.3   288, 272.8 (262.2-287.2)    67.5    36.7    +16.2   +4.8    0
u_copy.u_buffer1        239.9   288, 274.4 (264.0-287.2)    34.5    14.1    -16.7   -18.7   158
u_copy.u_buffer2        220.9   288, 273.3 (262.2-287.2)    52.4    28.7    +0.6    -3.1    0
u_copy.u_buffer3        239.8   288, 273.6 (262.8-287.2)    33.8    13.4    -17.6   -19.0   124
u_copy.u_meta           248.9   52, 270.3 (256.3-277.5)     21.3    6.5     -31.5   -22.6   46
u_queue.u_ram           215.9   155, 269.0 (255.3-280.5)    53.0    28.3    -3.7    -5.3    56
Total                                                                                       384
======================  ======  ==========================  ======  ======  ======  ======  =====

The 384 hold cells on SRAM inputs are reproduced, and the hold buffer report of run 17 splits them the
same way (158, 124, 56 and 46). Run 17's record is corrected in two points. The shortfalls of the three
macros that missed their lead are 15.5 ps (u_buffer1), 16.2 ps (u_buffer3) and 28.7 ps (u_meta) on
routed wires at SS. The 16 to 33 ps of the record are the tree stage's own estimates on placement
(34.4, 33.5 and 17.5 ps of lead in its log). And 56 of the 384 cells sit on u_queue.u_ram, whose mean
lead of 53.0 ps met the plan. Its drivers spread over 25 ps against 10 ps in release 1.1, so the earliest
of them lead its clock by -3.7 ps at SS, where they led by +10.7 ps in release 1.1. The three macros
that missed hold 328 cells.

Release 1.1's frozen layout, for comparison (run 12, the same script and parasitics of its own sign-off):

======================  ======  ======  ======  ======  =====
SRAM                    Clock   Lead    Lead    Hold    Hold
                        SS      SS      FF      lead    cells
                                                SS
======================  ======  ======  ======  ======  =====
u_bitmap.u_port0_even   242.0   39.5    22.8    -15.2   0
u_bitmap.u_port0_odd    240.9   40.6    23.7    -14.1   0
u_bitmap.u_port1_even   237.2   47.3    29.8    -9.5    0
u_bitmap.u_port1_odd    236.3   48.1    30.4    -8.7    0
u_copy.u_buffer0        244.0   36.8    23.9    -14.7   0
u_copy.u_buffer1        225.8   50.6    28.3    -0.6    0
u_copy.u_buffer2        227.9   51.7    27.3    +1.4    1
u_copy.u_buffer3        226.8   48.4    26.7    -1.6    1
u_copy.u_meta           229.1   45.6    23.8    +0.3    16
u_queue.u_ram           219.4   62.1    33.8    +10.7   0
Total                                                   18
======================  ======  ======  ======  ======  =====

The leads shrink at FF, where hold is checked, to 31% to 59% of their value at SS. Release 1.1 kept every copy
buffer macro and the metadata macro at 24 to 28 ps of lead at FF. In release 1.2 three of them have 6.5
to 14.1 ps, and those carry 328 hold cells. The bitmap macros and u_buffer0 had 23 to 30 ps at FF in
release 1.1 and needed no hold cell, although the hold lead of their earliest drivers was -9 to -15 ps
at SS, so the lead alone does not give the count. The data paths into each input decide the rest.

The ECO layout of run 17 has the same taps and the same 384 hold cells on SRAM inputs (158, 124, 46 and
56). Its leads at SS on its own sign-off parasitics are within 2.6 ps of the frozen layout's (u_buffer1
35.7, u_buffer3 35.1, u_meta 21.8, u_queue.u_ram 53.4). ``make macro-leads`` on the frozen layout's own
SPEF reads the same leads within 1.6 ps.

Spare registers' clock power at TT
----------------------------------

Sign-off ran the testbench's workload test on the final netlist (18,536 ns) and kept each pin's
transition density and duty in an activity file (activity/activity.tcl in its output folder). Its power
step reads the database, the TT parasitics and the constraints' driving cells and loads, sets those
activities on every pin (227,201 pins, 100% annotated) and takes each instance's power into a table
(power/instances.tsv). It then sums the instances by group. The clock network is every instance whose
output carries a clock (1,189 instances: 649 clock buffers, 524 clock gates, the 10 SRAM tap buffers and
the 6 lite_clk delay buffers, with the leaf buffers among the first), and the registers form the
sequential group. Summed from sign-off's table of instance power, the clock group gives 5.027 mW
(1.657 mW internal, 3.366 mW switching), which is its clock network figure. A net's switching power is
counted at its driver, so the load of a spare register's clock pin and of its tap wire counts in the
leaf buffer's switching power, in the clock network.

``scripts/spare_clock_power.tcl`` loads the TT corner and sign-off's TT parasitics, sets the spare
registers' pins to the activity file's densities and duties, and takes the power of the spare registers,
the 38 leaf buffers that clock them, and the other loads of those 38 nets. It then takes the 100 spare
clock pins off their nets in its own session (the layout is not written), reads the parasitics again
so that the wires stay as routed, and takes the same power again. The difference is what the pins add.
``scripts/spare_tap_wires.py`` prunes each of the 38 nets' RC trees in the TT SPEF down to the pins of
other sinks. What it cuts away (19.7 fF in all, 0 to 4.4 fF a net) is the tap wire, which is priced at the
net's own switching power for each fF that stays.

==============================================  ========  ===============  ===================================
Figure (TT, workload activity)                  mW        Sign-off group   How it was computed
==============================================  ========  ===============  ===================================
Spare registers, clock pin internal power       0.1409    sequential       instance power of the 100
                                                                           registers (D, SE, SI and QN
                                                                           constant), as in sign-off's table
Spare registers, leakage                        0.0003    sequential       the same
Leaf buffers' switching power for the 100       0.0259    clock network    the 38 leaf buffers with and
spare clock pins                                                           without the pins
Leaf buffers' switching power for the tap       0.0106    clock network    19.7 fF of tap wire at each net's
wires                                                                      own switching power per fF
Leaf buffers' internal power for the pins       0.0001    clock network    with and without the pins
Other registers on those leaves, internal       0.0043    sequential       with and without the pins (the
power of the slower clock edge                                             leaves' slew changes)
Total for the spare registers' clocking         0.1821
of which in the clock network                   0.0366                     0.73% of its 5.027 mW
==============================================  ========  ===============  ===================================

The leaf buffers take the clock's own activity from the constraints, 2.2 transitions a ns, which is
also the activity file's figure for their pins. The script's last lines on run 17's frozen layout::

    Spare registers: 100 on 38 leaf nets
    Spare registers' own power: internal 0.1409 mW, switching 0.0000 mW, leakage 0.000305 mW
    Leaf drivers of these nets: internal 0.1772 mW, switching 0.6241 mW
    Added by the spare clock pins: switching 0.0259 mW, leaf driver internal 0.0001 mW, other loads' internal 0.0043 mW
    Added by the tap wires: switching 0.0106 mW

The session reproduces sign-off's figures for the parts that sign-off gives, 0.1409 mW for the spare
registers and 0.1772 mW internal and 0.6241 mW switching for the 38 leaf buffers. The pins' figure takes
each clock pin at its larger (fall) capacitance, 0.481 fF, as the timer does. The spares' clocking costs
0.18 mW, twice the 0.09 mW by which the frozen layout's 91.80 mW misses release 1.2's power target
(91.71 mW, release 1.1's 91.25 mW plus 0.5%).

What was run
------------

``scripts/path_stages.tcl`` on both frozen layouts at SS with five start and end pairs, and
``scripts/compare_stages.py`` on the two logs. ``scripts/cell_vt_count.tcl`` on the floorplan, global
placement, detailed placement, tree and final databases of both runs. ``scripts/macro_leads.tcl`` at SS and FF on run 12's frozen layout and
run 17's frozen and ECO layouts with sign-off's parasitics, and ``make macro-leads`` on run 17's frozen
layout with its own SPEF. ``scripts/spare_tap_wires.py`` and ``scripts/spare_clock_power.tcl`` on run
17's frozen layout at TT. Each session took about five seconds.

No layout, flow script or setting was changed, and no fix for the carry chains or the taps was tried. Runs 15 and 16 were not analysed, since their layouts are gone. Sign-off's own
timing was not rerun, and the ECO layout's power was not taken apart. The 4.7 ps between this session
and sign-off on one XOR2 arc of count_q[27][8] was not explained.
