Run 25: release runs of release 2.0
===================================

``signoff run signoff/NAME.toml --release -j 4`` for the four configurations, in a clean clone of commit
12bb8f4 with the locked specification beside it. Run 24's build was not at hand, so the clone built its
own layouts first (``make`` of the four layouts' DEF, GDS and netlist, then ``make released-layouts``), in
about ten minutes:

::

    same   build/osuna_pme/6_final.def
    same   build/osuna_pme_eco/5_final.def
    same   build/osuna_pme_metal/2_final.def
    RELEASED LAYOUTS PASS

From e0f9fcf to 12bb8f4 the sources, patches, constraints and layout scripts are unchanged; the changes are
documents, run records, runs/signoff.csv (run 24's ``--record``), revision B's picture and
scripts/clock_tree_cells.tcl, which only reads a layout.

Verdicts
--------

::

    SIGNOFF PASS osuna_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL osuna_pme_b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The lock check passed in all four, and the record check passed in all four against run 24's rows (24 of
24 each), so the layouts of this clone read as run 24's within the record's bounds. Revision B's run
repeats run 24's figures to the last digit that the record keeps: setup +48.326 ps at SS, hold +6.586 ps at
FF, 92.931 mW TT workload power and 5.2987 mW in the clock network. A release run counts an open goal as
failed, so revision B's two power goals, which signoff/pending lists and which ended run 24 SIGNOFF OPEN,
end this run SIGNOFF FAIL:

::

    FAIL  goals        5 of 7 items passed
            fail power_mw: 92.931 (at most 92.39) [open: ...]
            fail clock_power_mw: 5.2987 (at most 4.966) [open: ...]

Its three other goals pass: setup at least +30 ps, hold at least +6 ps, and the frozen ports, pins, pin
order and outline against the metal-only layout (frozen, 4 of 4). Every other check of revision B passes.

The release runs went two at a time on 15 cores. Revision B's took 72 minutes, the frozen layout's 66 and
the ECO layout's 74. The first metal-only run (66 minutes) ended

::

    SIGNOFF FAIL osuna_pme_metal (not signed off): 26 passed; failed: gatesim, size, equiv, record
            error run: files.synth: there is no file build/settle_floor/1_synth.v

since the clone had built the four layouts but not the settle floor's synthesized netlist, which the
metal-only configuration names as its synthesis and which no layout needs; ``make signoff`` builds it
first, the hand-made list of this run did not. Its other 26 checks passed, its goals among them. The
netlist was then built (``make build/settle_floor/1_synth.v``, with the DEFs checked again by ``make
released-layouts``), and the metal-only run was repeated alone with eight jobs in 43 minutes; its
verdict is the one above. ``make signoff-inputs`` now builds every file that the four configurations
name, for runs started by hand.

``make handoff`` in the same clone wrote the four layouts' views, revision B's with its spare map
(build/handoff/b/osuna_pme_spares.txt, 1,302 spare cells, every one free). Each corner's timing view is
written in a session of its own: the FF view gives irq a clock-to-output of 234 ps at its smallest load and
slew, the TT view 306 ps and the SS view 432 ps, so the fast view does not carry the slow delays.

A second clean ``make signoff`` of 12bb8f4 with ``--record`` was started beside the release runs and
stopped after its first configuration, to leave memory for two release runs at a time; that first run
read ``SIGNOFF PASS osuna_pme: 28 passed``. The records of release 2.0 remain run 24's.

The CI rehearsal of 12bb8f4 (``bash .ci/run`` with CI=true, on a clean clone with an empty HOME) exited 0
in 19 minutes beside the ECO and metal-only release runs, and that of d471aa6, which adds ``make
signoff-inputs``, exited 0 in 21 minutes beside the repeated metal-only run. In both, the equivalence
proofs of the frozen and of revision B's placed netlists ended ``Verdict: EQUIVALENT (exit 0)``.

The ECO and metal-only runs also passed frozen (5 of 5, and 6 of 6 with the base layers unchanged), and
revision B's run passed frozen against the metal-only DEF (4 of 4: ports, pins, pin order and outline).

Not run here
------------

The project's own checks (``make frozen-checks``, ``eco-checks``, ``metal-checks`` and ``b-checks``) were
not run on this clone; their results are run 24's, on layouts that the sign-off record reads the same and
whose three released DEFs are byte for byte those of run 24. ``make power-groups`` on revision B would
fail as there, since the power figures are the same.
