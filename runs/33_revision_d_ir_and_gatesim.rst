Run 33: revision D, static drop at the bitmap channel and gate-level starts from all ones
=========================================================================================

Run 32 left two misses on revision D's layout: a static drop of 2.67% on VDD against 2.5% a rail, and
gate-level simulation, whose every run stopped at its start from all ones. Both were traced on a rebuild of
run 32's layout, which came out byte for byte again (DEF sha256 1e41db425fe9...), and both were mended
before the sign-off run of the final sources.

Static drop
-----------

The sign-off command's voltage map put the worst VDD node at the top row of the port 0 bitmap channel
(103.0, 142.3 um), and the port 1 channel's top row read 1.9%. The highest M6 VDD strap stands at
138.2 um, and pdngen fits no strap above it, so the channel's top 5 um of rows is fed down two M5 straps
beside the pair's 3 mW. Taking the sign-off power run's instance power by location showed what was there:

::

    region x 97.3-109.3 y 128-144: 0.515 mW
       rebuffer                                 0.2949 mW  147
       load_slew                                0.0877 mW  28
    region x 165.6-177.6 y 128-144: 0.335 mW
       rebuffer                                 0.0388 mW  39

The repeaters are the feedthrough's. A bit whose pins lie near the north edge runs its net from the west
strip to the east strip along that edge, repair puts a buffer near the middle of each such net, and the
nearest free rows there are those of the port 0 channel. Each one toggles with the feedthrough's data.

The place stage now puts a placement blockage over each bitmap channel's rows above the highest M6 VDD
strap, found from the grid, the macros and the rows' end cells (flow/place.tcl). Revision D asks for it
in revd/revd.mk; revision B does not, and its DEF was rebuilt unchanged (``RELEASED LAYOUTS PASS``).

::

    Keep-out over the port0 bitmap channel: x 99.414 to 107.136, y 138.240 to 143.370 um
    Keep-out over the port1 bitmap channel: x 167.778 to 175.500, y 138.240 to 143.370 um

Gate-level starts from all ones
-------------------------------

The reset synchronizer's two registers also start at one, so reset acts only at the third edge. At the
second edge the registers that enable the bitmap macros hold what the first edge made of the all-ones
state: a read of row 63 of u_port0_odd and a mark of the same row. The macro model reported every read
and mark of one row on one edge as an error, and the sign-off simulator stopped there. A reset cannot act
earlier without an asynchronous path, which no scan register of the library has.

The model's check stands for the bitmap control's rule that no row is read while it is marked, which holds
from the first reset on. It is now armed at the first edge without a write, which every reset gives
(models/fakeregfile_64x64.v). ``make bitmap-collision-bad-input`` runs the workload on a copy of the bitmap
control whose macros read the row that port 0 marks on every edge, and the check stops it:

::

    ERROR: models/fakeregfile_64x64.v:42: fakeregfile_64x64: read and write of row 0 on the same edge
    caught: bitmap_read_marked

A first bad input, whose macros read on every edge the slot last read, was not caught, because the workload
never marked that slot on such an edge; a second, which read the other parity's macro, hung the bench
before any collision. Neither is kept.

Results
-------

Sign-off on the new layout (``--only power,ir,slack`` and ``--only gatesim``), and the project's own
checks (``make d-checks``):

======================================  ===========================  ===========================
Figure                                  Run 32 layout                Keep-out layout (run 33)
======================================  ===========================  ===========================
Static drop, VDD / VSS                  2.67% / not reported         1.94% / 1.51%
Gate-level runs                         0 of 24                      24 of 24
Setup at SS                             +46.3 ps                     +39.6 ps
Hold at FF                              +7.0 ps                      +7.2 ps
TT workload power                       93.16 mW                     93.59 mW
Clock network at TT                     5.34 mW                      5.83 mW
Port registers from clk's mean          37.0 ps (sign-off, run 31)   20.7 ps at SS (own check)
Hold buffers (own check)                not run                      1,377, none on SRAM inputs
======================================  ===========================  ===========================

The clock network grew by 0.49 mW with no change to the tree's settings, within the spread of 780 to 1,430
buffers that run 28 saw between layouts of nearly the same netlist. Both power goals stay missed and listed.
The figures of the final sources are those of run 34.
