Run 14: spare cell clusters, hold at the fast corner alone, and the setup loss of release 1.1
===========================================================================================

This run adds 50 clusters of spare cells to the frozen layout (plan, Spare cells) and decides how their
registers are clocked. Its sign-off timing trials found a hold miss at FF that the flow could not see, and
a new stage after detailed routing mends it. The RTL (19ebbdc, SLOTS = 43), outline, macros, pins, grid,
feedthrough fences and stages, constraints and limits are unchanged. Every trial below ran the layout
stages from synthesis in the main build folder and was judged by ``signoff run --only slack`` (SS and FF
in both modes, with the sign-off command's own extraction) and the project's hold buffer report. The
deciding clean-checkout run is run 15.

Spare registers on the clock tree
---------------------------------

In trial a the 100 spare registers were ordinary sinks of the clk tree. A cluster stands apart from other
registers, so the tree builder gave most clusters a leaf buffer of their own:

================================  ============  ============  ============
Clock tree stage                  Release 1.1   Trial a       Trial b
                                  (run 12)      (sinks)       (taps)
================================  ============  ============  ============
clk sinks                         13,771        13,871        13,771
clk buffers, leaf buffers         571, 512      642, 560      558, 500
clk mean arrival, placed (ps)     287.6         297.5         279.3
Hold buffers, routed              1,217         1,737         1,292
of them at input ports            1,110         1,556         1,191
================================  ============  ============  ============

The 10 ps of extra insertion delay raised every input port's hold need at FF by about 6 ps, which cost
446 more hold cells at the ports. In trial b the spare registers' clock pins are set aside before the
tree is built and each is joined to the nearest ungated leaf net that clocks registers, before the second
scan stitch. That is the flow now. The tree is then no larger than release 1.1's, and the spare clock
pins are 100 more loads on existing leaves.

Hold at FF read 3.9 ps at sign-off
----------------------------------

Trial b met every setup and hold check of the router's own timing (final hold at FF +7.0 ps), but
sign-off read less:

::

    trial b, frozen   func FF hold  0.003946  u_slots.deadline_q[241]$_DFFE_PP_/SI   (from scan_in[0])
    trial b, ECO      func FF hold  0.004453  u_snoop.port_tag_q[52]$_DFF_P_/D      (from snoop1_req)

The release asks at least +5 ps at FF. Both are input port paths, whose budgets count from the register
that the SDC picks as nearest the mean clock arrival when it is read. We timed the frozen path in two
sessions of the layout tool on sign-off's own FF parasitics. In sign-off's order (fast corner alone,
parasitics, then the SDC) the reference clock arrived at 139.6 ps and the slack was +3.3 ps. In the flow's
order (both corners, SDC, then parasitics) it arrived at 146.0 ps and the slack was +9.7 ps. Every input
hold check of the flow therefore read 6.4 ps better than sign-off's, and the 7 ps hold margin of the
finishing stage covered less than a picosecond of real margin.

The new stage 5_1_fast_hold (flow/fast_hold.tcl) loads the fast corner alone, extracts, then reads the
SDC, as sign-off does, and pads the ends below 7 ps. The finishing stage then repairs both corners as
before.

========================================  ==================  ==================
Sign-off, ``--only slack``                Trial b             Trial c (stage)
========================================  ==================  ==================
Setup, func, SS, frozen | ECO (ps)        +41.6 | +32.5       +41.6 | +32.3
Hold, FF, frozen | ECO (ps)               +3.9 | +4.5         +7.5 | +8.0
Hold buffers, frozen                      1,292               1,443
========================================  ==================  ==================

The stage added 151 hold cells (135 and 16 in two rounds). Trial c's frozen worst hold at FF is now an SRAM
write data pin (u_copy.u_buffer1 wd_in[127], +7.5 ps) and the ECO's an AXI4 input register
(u_copy.r_user_q, +8.0 ps).

The project's hold reports had the same fault. They now read the database, parasitics and constraints in
sign-off's order, which brings their input port slacks at FF within 0.1 ps of sign-off's on the clk ports
of release 1.1's frozen layout (ft_in 5.74 against 5.68, m_axi 9.88 against 9.91, snoop 11.44 against
11.45). They cannot agree within 0.5 ps everywhere. At FF, 26 clk registers of the frozen layout and 29 of
the ECO layout lie within 0.01 ps of the mean arrival, and their early arrivals, which set the hold
launch, spread over 1.5 to 1.75 ps. Which of them is picked then turns on differences of 0.03 to 0.1 ps
between the layout tool's timer and sign-off's, and on how many corners the session holds. The lite_clk
ports of the frozen layout stay 0.7 ps off for that reason, and on the ECO layout every group is off by
0.7 ps, where the layout tool picks u_slots.deadline_q[518] (early arrival 149.9 ps) and sign-off
u_copy.poison0_q[213] (150.6 ps). With the same reference the two timers agree on that arrival to 0.01 ps.
The remap paths differ by a further 3 ps, since the layout tool gives the AO32x1 A1 to Y arc 16.7 ps where
sign-off's timer gives 19.0 ps at the same slew and load.

Spare tie nets
--------------

A first metal-only trial stopped sign-off's netlist reader: ``ERROR: Cannot add cell `\spare_00_tie_high'
because a signal with the same name was already created``. The tie nets had been named after their tie
cells. They are now spare_<kk>_high and spare_<kk>_low.

The setup loss of release 1.1
-----------------------------

Release 1.1 lost 8.4 ps of setup at SS in the frozen layout against release 1.0 on the path from
u_bitmap.count_slot[0] to u_slots.fifo_count_q[6] (+47.50 to +39.11 ps, sign-off's SS parasitics on the
layouts of d48878e and 381a1b8, timed in sign-off's order). The breakdown, in ps:

=============================================  ============  ============  ============
Component                                      Release 1.0   Release 1.1   Slack change
=============================================  ============  ============  ============
Launch clock latency                           278.01        279.46        -1.45
Clock to QN of count_slot[0]                   89.37         82.22         +7.15
QN to the input of _048252_, cells             303.77        319.22        -15.45
QN to the input of _048252_, wires             6.85          7.26          -0.41
_048252_ to D, cells and wires                 384.45        384.22        +0.23
Capture clock latency                          233.03        234.25        +1.22
Pessimism removed, setup time                  -5.07         -4.75         +0.33
Slack                                          47.50         39.11         -8.39
=============================================  ============  ============  ============

The clock costs nothing net, the wires 0.4 ps, and no cell of the path moved more than 0.8 um but one
buffer (8.6 um, 3.2 ps of wire, counted above). The second stitch put no SI pin on the critical QN net,
whose load fell from 4.29 to 2.54 fF, so the register is 7.2 ps faster. The loss is in the cells at the
head of the cone. Setup repair built and sized it differently: release 1.1 reaches _048252_ through four
buffers and inverters (105.9 ps) against two (63.1 ps), and on the branch that became worst an OAI21x1
(remap6853) stands where release 1.0 kept a NAND2x2 (remap5869), which alone costs 10.2 ps. Release 1.0's
route stage also upsized _066274_ to NAND2x2, which release 1.1 keeps at NAND2x1.

Six reruns of the clock tree and route stages from the shared placed database tie the outcome to the form
of repair at the clock tree stage. With the single setup and hold call of release 1.0 the path routes at
48.8 ps on placement estimates, and with release 1.1's setup repair followed by hold repair of missed ends
at 43.2 ps. The stitch alone decides which cells stand after the tree stage, but not the routed result.
No flow fix is justified by this path: it carries no scan wire or skew to correct, and the one change that
recovered it, the joint repair at the tree, more than doubled the tree stage's hold buffers (1,035 to
2,430). The reruns stopped after routing and were not signed off. The next endpoint of the family
(u_slots.fifo_q[17]) lost 8.9 ps and shares the head of the cone; it was not broken down.

Not checked in this run
-----------------------

Trials b and c ran ``--only slack`` (trial b's electrical checks passed too), not the whole command, and
the tree-sink trial a was not timed at sign-off at all. Power, IR drop, DRC and LVS of the
layouts with spares are in run 15.
