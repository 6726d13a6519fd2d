Run 13: release runs of release 1.1
===================================

``signoff run signoff/osuna_pme.toml --release -j 5`` and ``signoff run signoff/osuna_pme_eco.toml
--release -j 5``, side by side in the clean clone of run 12, after it was brought to commit 381a1b8. They
judged the two layouts that run 12 built from commit bd6b2d3. From bd6b2d3 to 381a1b8 the layout scripts
call the router's own hold options through tools/layout_hooks.tcl, and the frozen and ECO DEF that the
later commit builds are byte for byte the same. The other changes are reports, documents and
runs/signoff.csv, which run 12's ``--record`` wrote.

A release run applies the release bars, with nothing on the pending list, and compares every recorded
figure with runs/signoff.csv. Each was given an output folder of its own, so that run 12's reports stay.

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (``record 24 of 24``), with every figure within its tolerance of the
rows of run 12. Both runs took 40 minutes, beside the CI rehearsal of 381a1b8, which exited 0 in 14
minutes. The ECO run passed frozen (5 of 5: ports, pins, pin order, outline and clock tree unchanged) and
its six goals, the specification's three and the ECO's own bounds on removed (496 of at most 496), moved
(19 of at most 575) and rerouted cells and nets (3,366 of at most 6,100). Mutants (28 of 30 and 20 of 20)
and coverage passed in both.

Release 1.1 is commit 381a1b8. Commits after it change the README, the plan, the bench notes and the run
records, none of which the sign-off command reads, and move the port groups of the two hold reports into
one file, after which both reports give the same tables on the layouts of run 12. The hand-off views of both layouts were rebuilt by
``make handoff`` from the same layouts (the DEF of each checked against run 12's).
