Run 22: release runs of release 1.3
===================================

``signoff run signoff/NAME.toml --release -j 4`` for the three configurations, in a clean clone of commit
fb95153 with the locked specification beside it and the build of run 21 linked into its build folder (the
three DEFs checked against run 21's by sha256). From 654f611 to fb95153 the sources, patches and layout
scripts are unchanged; the changes are documents, run records, runs/signoff.csv (run 21's ``--record``),
the pending row and the CI target, which now builds the kit update's extraction rules first.

::

    SIGNOFF PASS osuna_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in all three, and the record check passed in all three against run 21's rows
(24 of 24 in the frozen and ECO runs, 24 of 24 in the metal-only run). The ECO run passed frozen (5 of 5) and
its six goals, and the metal-only run frozen (6 of 6, base layers unchanged) and its goals: no cell added,
removed, resized or moved, and 124 nets rerouted of at most 150.

The first start of the three runs side by side, with a CI rehearsal beside them, lost the metal-only run
after its design check: the kernel ended one of its Python processes for want of memory (exit 137, "Out of
memory: Killed process ... python3 ... anon-rss:7271820kB"). The frozen and ECO runs went on and passed. The
metal-only run was started again once the CI rehearsal had ended, beside the two others, and is the one
given above. The frozen and ECO runs took 50 and 51 minutes, the second metal-only run 48 minutes.

The CI rehearsal of fb95153, on a clean clone with an empty HOME, exited 0 in 17 minutes beside the
release runs.
