Run 23: revision B's flow, from the first build to the one that the sign-off run takes
===================================================================================

Revision B was built from the settle floor's patched RTL, at commits between c84e791 and e0f9fcf, each
build a whole layout in build/osuna_pme_b and each judged at the tree, at global route and on the routed
layout, and four of them by sign-off's power and slack checks alone (``signoff run --only power,slack`` on
a copy of the routed files). The builds ran at 8 threads and the last also at 4, as the sign-off run builds it, with the same result.

Synthesis
---------

With the 24 banned cells barred, the patched RTL gives 46,202 cells and 14,923.5 um2 (with the adders
allowed, 44,793 cells and 14,822.8 um2), and the estimate meets the clock with 5 ps to spare. No netlist
of any stage holds a banned cell (``make b-banned-cells``, 13 netlists, 0 banned instances each).

Clock taps
----------

A latency of -70 ps on the macros' clock pins, which laypnr's tree builder can build as skew, met the leads
at once: the SRAMs led the mean of their drivers by 61 to 70 ps at SS and their earliest driver by 19 to
34 ps at FF, and the tree stage padded no SRAM input. But the builder made room by delaying the rest of the
tree, whose latency rose from about 285 to 300 ps, and built 1,298 clock buffers where release 1.2's tree
has 665. The stage's power estimate read 7.08 mW (6.24 mW scaled to sign-off's activity) against the budget
of 4.966 mW. On release 1.2's placement the same method cost 0.6 mW more at SS than no latency at all, and
with -40 ps the tree's latency went to 346 to 407 ps. This form was given up.

The taps went in as ordinary sinks, kept from the builder, which had copied them and shared the macro pins
out among the copies in the first try. The builder then delivers each group's clock at the time of its
registers, and the stage moves each tap up its own branch. Picking the buffer nearest the target left the
east copy buffers 42.5 ps ahead of their earliest driver at SS and 9.7 ps at FF, with 53 hold cells on
u_buffer1 and 70 on the SRAMs in all, once routed. Picking the first buffer that gives at least the target
puts the groups 56 to 97 ps ahead of their earliest driver at SS, and the tree stage pads no SRAM input
(its table after repair, SS leads over the drivers' mean and the earliest driver, and the FF lead over the
earliest driver):

::

    SRAM                    lead SS first SS first FF  cells drivers  earliest driver
    u_bitmap.u_port0_even     103.9     97.7     45.6      0     109  u_slots.read_slot[5]$_DFF_P_/CLK
    u_copy.u_buffer1           64.9     55.6     19.5      0     288  u_copy.hold_data_q[0][141]$_DFFE_PP_/CLK
    u_copy.u_meta              84.1     79.4     38.1      0      52  u_copy.cmd_dst_q[4]$_DFFE_PP_/CLK
    u_queue.u_ram              84.3     76.2     34.3      0     155  u_queue.stored_q[4]$_SDFFE_PP0P_/CLK
    Hold cells on SRAM inputs: 0

On routed wires at FF (``make macro-leads``), 2 hold cells stand on the SRAM inputs, both on u_buffer1,
whose earliest driver leads it by 0.3 ps at FF. The bitmap groups lead by about 100 ps at SS, since their
branch offers no buffer in between, and setup still closes at sign-off.

Clock network power
-------------------

Three attempts missed the budget of 4.966 mW (release 1.1's ECO layout, 4.92 mW, and 124 spare register
clock pins):

===================================================  ===================  =================================
Attempt                                              Clock network (mW)   Tree
===================================================  ===================  =================================
Latency on the macro pins, built as skew             6.24 (stage's        1,298 buffers
                                                     estimate, scaled)
Taps as sinks, hung up their branches                5.30 (sign-off)      820 buffers
The same with the builder's slew aim at 80 ps,       no stage estimate    -
clusters of 40 sinks and 50 um, a skew bound of      under 6.02 mW, so
40 ps, a non-default rule on every level, or         about 5.3 mW
inverters in the buffer list                         scaled
===================================================  ===================  =================================

The tree is built on the raised capacitance, where release 1.1's and 1.2's were built on the kit's own and
only timed with the raised one, and it has more sinks to reach (the 124 spare registers and the six taps).
With inverters alone the builder's latency rose to 310 to 330 ps and its wire to 37.0 mm. Release 1.2's
tree, timed by the same stage estimate, reads 5.830 mW (5.134 mW at sign-off), the scale of the estimate.
The miss is listed in signoff/pending (osuna_pme_b:goals:clock_power_mw), and the tree stage prints it and
goes on (B_CLOCK_POWER_LISTED in revb/revb.mk).

Hold
----

Repair on global routes padded the input ports to 8 ps there, and on extracted wires they came out 25 ps
over their need on average, with 1,686 hold cells on the input ports and 2,118 in all. Without hold repair
on global routes, and with the ends that miss padded on extracted wires alone, revision B has 1,657 hold
cells.

Sign-off then read +4.3 ps at FF on snoop1_req[12] to u_snoop.port_tag_q[28], +5.1 on m_axi_arready and
+5.9 on scan_in[1], where the stages on extracted wires had read at least +7 ps. The port budgets count from
the register nearest the mean clock arrival, which the constraints pick when they are read, and the flow
and sign-off picked different ones. Padding to 10 ps on extracted wires changed nothing there (+4.3 ps
again, 1,717 hold cells). The last stage now reads the layout as sign-off does and pads the ends under 7 ps
by ECO:

::

    Before: hold slack 3.44 (fast)
    Hold ECO: 3 cells added, 8 nets to route
    After: hold slack 7.25 (fast)

Sign-off then read +6.6 ps at FF (u_slots.deadline_q[256] to u_slots.aborted_q[31]) and +48.3 ps of setup
at SS, and 1,660 hold cells stand in the layout.

Total power
-----------

Sign-off's power on the build with the hung-up taps reads 92.93 mW against the bound of 92.39 mW. Against
release 1.3's metal-only layout, by sign-off's table of instance power:

===================================  ==============  ==============  ==============
Part                                 Release 1.3     Revision B      Change
===================================  ==============  ==============  ==============
Repair buffers (rebuffer*)           2.30 (2,232)    2.99 (2,801)    +0.68
Port buffers                         1.64 (1,959)    1.65 (1,959)    +0.01
Clock buffers and taps               4.73 (665)      4.90 (820)      +0.17
Registers                            10.82           10.44           -0.38
Other gates                          3.02            2.97            -0.05
Hold cells                           0.40 (2,050)    0.40 (1,657)    -0.01
Spares                               0.15            0.18            +0.03
===================================  ==============  ==============  ==============

The repair buffers come mostly from the setup repair before the tree: the placed layout holds 4,379 of them
against release 1.3's 3,767, for the raised capacitance and the adders built from gates. Three attempts
missed the bound: the hung-up taps above (92.93 mW); synthesis at high effort (44,178 cells, 93.39 mW, with a
tree of 922 buffers and 5.75 mW), beside power recovery on global routes (``repair_timing -recover_power``
above a margin of 20 ps), which moved no cell; and synthesis with a price on power (-power 1), which left
the router at +8.1 ps of setup. The miss is listed in signoff/pending (osuna_pme_b:goals:power_mw), and the
project's own power row of release 1.2 stays open.

Spares
------

The reach cover set the 8 clusters nearest the register unit aside six times, adding 9 clusters to the
first 53. Three of the new ones were given the same site beside the register unit, since the best free site stays
the same from round to round, and stand within 0.3 um of one another once legalized. The 62 clusters take 168.1 um2, 1.84% of release 1.1's cell area, and every
cell lies within 22.9 um of a complete cluster, also with the 8 clusters nearest the register unit taken.

Not checked
-----------

The builder options were judged by the tree stage's estimate alone, not routed. The inverter tree was not
finished, since the spare register taps follow buffers only.
