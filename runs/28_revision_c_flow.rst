Run 28: revision C's flow, from the floor steps' RTL to the fixed RTL
=====================================================================

Revision C runs revision B's flow (the template in revb/revb.mk) on sources with a third RTL patch, the
fixes. This run took the flow through five layouts in build/osuna_pme_c, each from synthesis to the last
hold stage in about five minutes at four threads, and judged four of them with ``signoff run --only`` on
slack, clocks and power. Revision B rebuilt byte for byte with the template (DEF sha256 dab8cb8a...).

Trial: the floor steps' RTL on the new flow
--------------------------------------------

The first layout took the floor steps' patched RTL without the fixes, to see the flow alone. The last hold
stage read +7.11 ps at FF, and sign-off +4.79 ps, on an AXI4-Lite input:

::

    hold/func/FF  0.004787 ns (at least 0), s_axil_wdata[8] to u_lite.cmd_wdata_q[8]$_DFFE_PP_/D

The router's timer, given sign-off's own parasitics of the same layout, read +4.78 ps, so the gap lies in
the extraction. The router's extraction of the same DEF, read from LEF and DEF as sign-off reads it, still
gave +8.91 ps on that end, and cut resistance made no difference to it. OpenROAD's extraction
(revc/reference_spef.tcl, 25 s) gave +4.78 ps. The last hold stage of revision C now pads against that
extraction of 6_final.def: on the trial it added 7 cells, and OpenROAD's extraction of the result read
+7.23 ps. Revision B keeps its stage as released.

Trial sign-off (``--only slack,clocks,power``): setup +34.4 ps, hold +4.8 ps before the change above,
power 93.37 mW, clock network 6.02 mW, 878 clock buffers against revision B's 790.

The fixed RTL
-------------

With the first two fixes the layout closed at +35.7 ps setup and +7.19 ps hold at sign-off. The third fix
first lost 43 clock gates: a kept slot wrote 7 of its 17 deadline bits, so those 301 bits had an enable of
their own too small to gate, and the tree grew to 1,427 buffers (6.93 mW by the tree stage's estimate).
Writing the whole field restored 438 gates.

That layout then stopped at the route stage's gate, 0.01 ps past 2% of the period:

::

    After repair on global routes: setup slack -18.19 (slow), hold slack -8.91 (fast)
    Error: route.tcl, 62 route: timing on global routes is too far from met to route in detail

The path ran from the bitmap's count slot to the round FIFO's count, 806 ps of data against 725 ps in
revision B, launched 76 ps after its capture. u_slots.fifo_count_q[4] was placed 112 um from
u_bitmap.count_slot[0], against 22 um in revision B, and the slot number first fanned out through three
buffers to the 43-way selects of state and round. The bitmap now also gives the counted slot decoded, one
flop a slot, so no decode lies on the path. The next layout met the gate with room:

::

    After repair on global routes: setup slack 11.86 (slow), hold slack -7.55 (fast)

and sign-off read setup +36.5 ps and hold +7.08 ps.

A review of the fixed plan then found the queue deadlock with every slot kept (design review G4) and a
skip that could put a page's records out of push order (G6). The escape and the wait for busy slots went
into the RTL, and the whole existing bench still passed (16 of 16). That layout:

::

    After repair on global routes: setup slack 24.47 (slow), hold slack -0.21 (fast)
    Final: setup slack 53.54 (slow), 245.32 (fast); hold slack 7.09 (fast), 14.23 (slow)

Sign-off, ``--only slack,clocks,power``:

==============================  ===================  ===================  ===================
Figure                          Revision B (run 27)  Trial, floor steps   Fixed RTL
==============================  ===================  ===================  ===================
Setup, func, SS                 +48.3 ps             +34.4 ps             +56.7 ps
Hold, FF                        +6.6 ps              +4.8 ps              +7.2 ps
TT workload power               92.93 mW             93.37 mW             93.51 mW
Clock network power             5.30 mW              6.02 mW              6.19 mW
Port skew, SS                   17.3 ps              15.4 ps              31.7 ps
Clock buffers (tree stage)      790                  878                  1,173
==============================  ===================  ===================  ===================

The tree varies from 780 to 1,430 buffers between layouts of nearly the same RTL, with the same settings,
since the builder clusters the sinks of each gated net anew from placement. Its power estimate over the
budget is printed and the flow goes on, as for revision B.
