Run 11: release runs of both configurations
===========================================

``signoff run signoff/osuna_pme.toml --release -j 6`` and ``signoff run signoff/osuna_pme_eco.toml
--release -j 6``, in the working copy, on the two layouts that runs 08 and 10 judged (the same DEF,
netlist and SPEF, rebuilt by the same make targets). The frozen configuration's run read the sources of
commit 55407f1, and the ECO's those of commit c902edf, which adds the ECO's rows to runs/signoff.csv.
From these commits to release 1.0 (commit 7402b9d) only the README, the documents, the run records, the tool notes and
the pictures change, and none of them is read by the sign-off command.

A release run applies the release bars, with nothing on the pending list, and compares every recorded
figure with runs/signoff.csv.

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (``record 24 of 24`` in each): every figure lies within 2% of the
rows that runs 08 and 10 wrote. The frozen run's last check ended at 2,287 s and the ECO run's at 2,271 s;
they ran partly side by side on the 15 cores.

Against runs 08 and 10 each release run passes one check more, the record, which those runs wrote rather
than compared. The ECO run also passes frozen (5 of 5) and its six goals, the specification's three and
the ECO's own bounds on removed, moved and rerouted cells and nets.

Release 1.0 is the commit that carries this record, 7402b9d. Releases are named by commit, since no tag
is kept with the repository.
