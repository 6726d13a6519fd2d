Run 12: hold cells and area taken back, both layouts signed off again
=====================================================================

Release 1.0 spent 6,725 hold buffers (546 um2, 11.7% of the routed cells) to meet hold at FF. This run
takes most of them back without touching the RTL (frozen at 19ebbdc, SLOTS = 43), the outline, the
macros, the pins, the grid or the feedthrough stages. Three changes went into the flow:

- the scan chains are stitched a second time along the clock tree, before hold repair (plan, Scan);
- hold repair may use the kit's hold cells HB1xp67 to HB4xp67 in RVT, and only hold repair (plan, Hold
  cells);
- hold repair pads only the ends that miss its margin, and runs once more on extracted wires after
  detailed routing.

The deciding run is ``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit bd6b2d3 with an empty
build folder, which rebuilt the frozen layout, the kit update and the ECO from scratch and ran the
sign-off command with ``--record`` on both configurations, then the project's own checks. Later commits
move the router's own hold options into tools/layout_hooks.tcl and add reports and documents. The frozen
and ECO DEF that they build are byte for byte those of this run.

Before
------

The "before" column is release 1.0: the frozen layout of run 08 and the ECO layout of run 10, both from
the clean checkout of commit d48878e. ``make hold-buffers`` sorts the hold buffers by cause and ``make
hold-slack`` gives the hold slack at FF by endpoint class and the clock skew between scan neighbours. Both
were run on those databases for this record.

The scan-input buffers had a plain cause. Chains were stitched by location after global placement, before
any clock tree existed, so 8,389 of the 13,848 hops joined registers on different leaf nets. Every hold
buffer on a scan input sat on such a hop. The launch and capture clocks of these hops part high in the
tree, and the 5% derates on the unshared part gave a mean timer skew of 11.0 ps and up to 31.3 ps. The
input ports needed their buffers because of the derates as well (plan, Hold at the inputs). Repair then
padded every end that met hold narrowly, so the mean hold slack of a buffered port on ft_in, m_axi and
snoop ended at +20 to +24 ps, where +5 would have done.

Trials
------

Each trial ran the clock tree, routing and finishing stages from the same placement (slack from the
router's own timing on extracted wires, hold buffer counts from ``make hold-buffers``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers (um2)
     - Scan inputs
     - Input ports
     - Setup SS, hold FF
   * - v1.0
     - release 1.0 (run 08)
     - 6,725 (546.2)
     - 3,834
     - 2,554
     - +35.0, +5.9 ps
   * - a
     - second stitch along the tree
     - 3,453 (299.0)
     - 39
     - 2,901
     - +33.7, +6.2 ps
   * - b
     - a, and the hold cells
     - 2,648 (183.4)
     - 39
     - 2,087
     - +31.3, +7.5 ps
   * - c
     - b, and only ends that miss are padded (5 ps after the tree, 5 ps on global routes)
     - 1,120 (95.2)
     - 4
     - 1,040
     - +30.9, +4.0 ps
   * - d
     - c, with 8 ps on global routes
     - 1,211 (100.5)
     - 10
     - 1,105
     - +30.3, +3.0 ps
   * - e
     - d, and the tree asked for the 544 feedthrough registers 25 ps early
     - 1,422 (101.4)
     - 4
     - 993
     - +17.3, +3.6 ps
   * - f
     - e, and the m_axi R and B registers early too
     - stopped after global routing
     -
     -
     - -79 ps after the tree, -299 ps on global routes
   * - g (kept)
     - d, and hold repair on extracted wires after detailed routing at 7 ps
     - 1,217 (100.9)
     - 10
     - 1,110
     - +30.3, +7.1 ps

Trial a alone took the scan inputs from 3,834 buffers to 39, but the input ports rose, because repair
still padded every narrow end. The hold cells (b) gave each port its delay in fewer and smaller cells.
Padding only the ends that miss (c) halved the count again, since the hold cells give 13 to 40 ps each and
a padded end then overshoots by most of a cell. Its final hold, +4.0 ps, missed the target of +5 ps: the
input delays count from the mean clock arrival, and that mean moves by a few ps between global routes and
extracted wires, so every port path moves with it. A larger margin on global routes (d) did not cure it,
since the ends that sit just above the margin still move. A last hold repair on extracted wires (g), which
pads only the ends under 7 ps, added 6 cells and brought hold to +7.1 ps.

Trials e and f tried the other way for the ports, clocking their first registers early. In e the
feedthrough registers came out earlier, but the tree's skew rose from 23.6 to 39.1 ps, the SRAM inputs
needed 390 more hold cells and setup fell by 13 ps, while ft_in kept 552 cells against 613. In f the R and
B registers feed the copy buffer and the write response logic, whose hold and setup both broke, and the
run was stopped. Neither went further (plan, Hold at the inputs).

Global routing and detailed routing with the hold cells were as clean as in release 1.0. In the frozen
layout of this run the global route ended 112 tracks over the adjusted capacity on 112 gcell edges, with
no edge short of physical tracks (100 in run 08), and its tightest gcell at 107% of what detailed routing
can fill (104%). Detailed routing went from 4,660 violations to 0 in six iterations (4,561 to 0 in run
08), with no message about pin access. The sign-off deck judged no violation in either layout. It also
counted 40,254 markers in the frozen layout and 39,919 in the ECO layout in the 13 rules that stock blocks
break too, against 39,955 and 39,602 in release 1.0, on the same 66 of the die's 330 windows. Which of
these lie on hold cells was not traced.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` in the clean clone of bd6b2d3 exited 0 after 61 minutes::

    SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS osuna_pme_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts: scan shift through all 16 chains, the four-state reset
check on the RTL and on both final netlists, port skew, SLVT share (0.3%), the floorplan check, the hold
buffer limit of 3,362 and the hold slack report. On the ECO layout the banned-cell count (0), the kit
update comparison and equivalence of the ECO netlist with the frozen RTL passed too (``Verdict:
EQUIVALENT``). The ECO stayed within its own goals: 496 cells removed (at most 496), 19 moved (at most
575) and 3,366 nets rerouted (at most 6,100). Mutants (28 of 30 and 20 of 20) and coverage (99.56% of
lines, 98.97% of branches) are those of release 1.0, since the RTL and the testbench are the same.

Before and after, from the sign-off reports of runs 08 and 10 and of this run, and from ``make
hold-buffers`` and ``make hold-slack`` on the same databases:

========================================  ============  ============  ============  ============
Figure                                    Frozen v1.0   Frozen v1.1   ECO v1.0      ECO v1.1
========================================  ============  ============  ============  ============
Hold buffers                              6,725         1,217         6,725         1,217
  on scan inputs                          3,834         10            3,834         10
  at input ports                          2,554         1,110         2,554         1,110
  (ft_in, m_axi, snoop, s_axil, scan_in)  (1,495, 716,  (617, 322,    the same      the same
                                          221, 83, 39)  101, 57, 13)
  at SRAM inputs                          215           18            215           18
  register to register                    120           77            120           77
  clock crossings                         2             2             2             2
Hold buffer area (um2)                    546.2         100.9         546.2         100.9
Cells, routed                             57,455        52,065        59,360        53,968
Cell area (um2)                           9,581.9       9,133.2       9,773.1       9,325.3
Power, workload at TT (mW)                92.0          91.3          92.7          91.9
Setup, func, SS (ps)                      +47.3         +39.1         +38.5         +36.9
Hold, FF, both modes (ps)                 +5.7          +5.7          +5.7          +5.5
Hold, SS, both modes (ps)                 +18.5         +24.3         +17.6         +24.3
Setup, shift, SS (ps)                     +540.1        +539.1        +539.7        +538.6
Static drop, VDD (%)                      2.06          2.05          2.10          2.07
Static drop, VSS (%)                      1.50          1.50          1.51          1.51
SLVT share (%)                            0.3           0.3           0.3           0.3
Cycles a line, workload                   4.0           4.0           4.0           4.0
Banned instances                          496           496           0             0
ECO goals: removed, moved, rerouted                                   496, 6,       496, 19,
                                                                      3,286         3,366
Wire length (um)                          555,760       568,196       557,960       570,293
Port skew, worst (ps)                     20.1          15.0          21.6          15.2
========================================  ============  ============  ============  ============

The cell area falls by 449 um2 in the frozen layout and 448 um2 in the ECO layout, which is more than the
445 um2 of hold buffers that went, and the workload power by 0.73 and 0.74 mW, 0.63 mW of it internal
power. The setup slack fell by 8 ps in the frozen layout. In both runs the worst path runs from the
bitmap's count_slot registers to the slot FIFO count, and in this run no hold cell sits on it. The wire
length rose by 12 mm (2.2%); the scan wires were not measured apart. The worst hold at FF is on
ft_in[383], +5.7 ps, where the project's own report reads +7.1 ps, because sign-off takes its mean clock
arrival from another reference register.

Hold slack at FF by class (``make hold-slack``, worst slack in ps and endpoints under 10 ps):

====================  ==============  ==============  ==============  ==============
Class                 Frozen v1.0     Frozen v1.1     ECO v1.0        ECO v1.1
====================  ==============  ==============  ==============  ==============
scan input            +5.9 (718)      +7.3 (9)        +6.1 (669)      +7.8 (9)
input ft_in           +9.8 (2)        +7.1 (48)       +9.5 (5)        +7.3 (58)
input m_axi           +11.0 (0)       +11.7 (0)       +12.1 (0)       +11.5 (0)
input s_axil          +8.5 (24)       +7.4 (18)       +8.9 (23)       +7.8 (16)
SRAM input            +13.2 (0)       +7.5 (13)       +13.7 (0)       +8.1 (5)
register to register  +11.9 (0)       +9.2 (3)        +12.1 (0)       +9.7 (1)
====================  ==============  ==============  ==============  ==============

Scan neighbours at FF (``make hold-slack``):

==========================================  ============  ============
Hops (13,848 in each layout)                Frozen v1.0   Frozen v1.1
==========================================  ============  ============
on one leaf net                             5,459         13,030
capture later than launch by 5 to 15 ps     642           22
capture later by more than 15 ps            0             0
timer skew, mean and worst (ps)             6.8, 31.3     0.8, 30.1
hold buffers on hops                        3,852         10
worst SI hold slack (ps)                    +5.9          +7.3
==========================================  ============  ============

The ECO layout of this run gives the same hop figures within 0.5 ps (worst SI slack +7.8 ps). In
release 1.0 the report counts 3,852 buffers on hops where ``make hold-buffers`` counts 3,834 scan-input
buffers. The 18 between the two were not traced.

Unchecked and open
------------------

- All power figures rest on the typical-only SRAM views and are estimates; the macros are 68.8 mW of each
  total.
- The second stitch orders branches by mean arrival, so 312 of the 818 hops between leaves capture later
  than they launch (21 by more than 5 ps). All meet hold (plan, Scan).
- 27 input ports, most of them on ft_in, have a hold buffer from the placement stage at the pin in place
  of a port buffer, as in release 1.0, since the placed stage is the same. The clock tree stage gives a
  port its own buffer only where the pin's one load is not a buffer already. Sign-off's rule of a buffer
  at each switching port passes.
