Run 18: release runs of release 1.2, and the metal-only rehearsal
=================================================================

Release runs
------------

``signoff run signoff/osuna_pme.toml --release -j 4`` and ``signoff run signoff/osuna_pme_eco.toml
--release -j 4``, side by side in a clean clone of commit 8b2c3ef, with the layouts of run 17 copied into
its build folder (the frozen and ECO DEF checked against run 17's by sha256). From 7a46d48 to 8b2c3ef the
layout scripts are unchanged. The ECO configuration's goal of removed cells is now the frozen layout's
492 banned cells, and the other changes are documents, pictures, run records, runs/signoff.csv (run 17's
``--record``) and the pending list, whose one row is of the project's own and names no check.

::

    SIGNOFF PASS osuna_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS osuna_pme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in both (24 of 24 against the rows of run 17). The ECO run passed frozen (5 of 5) and
its six goals: 492 cells removed of at most 492, 11 moved of at most 575 and 3,299 nets rerouted of at most
6,100. The hand-off views of both layouts, the spare maps among them, were rebuilt by ``make handoff`` from
the same layouts. The two release runs took 53 and 54 minutes beside the metal-only run below and the CI
rehearsal of 8b2c3ef, which exited 0 in 16 minutes.

Metal-only rehearsal
--------------------

``make metal`` in the clone of run 17 (commit 7a46d48) took its change into the spares of the ECO layout
of run 17. The rehearsal picked, by query, a buffer with at least 91 ps of setup slack at SS and 20 ps of
hold slack at FF next to a complete cluster:

::

    Rehearsal: chose load_slew8506 (BUFx2_ASAP7_75t_R, 1 load) on net4655 to net7932
    Change: 5 pin moves and 1 new net from build/osuna_pme_metal/rehearsal_change.txt
    Change: wires destroyed on the 4 touched nets: net4655, net7932, spare_27_inverter_pair, spare_27_low
    Rerouted: 6 nets, 4 of them touched by the change
    Changed output spare_27_inverter_1/Y on net7932: setup slack 486.09 ps (SS), hold slack 113.01 ps (FF)
    METAL BASE LAYERS PASS: build/osuna_pme_metal/2_final.odb holds the 409675 instances of
      build/osuna_pme_metal/0_start_cells.txt, each with its cell, place, orientation and status

The old buffer keeps its input and its output is open. The equivalence checker proved the new netlist
equal to the frozen RTL (``make equiv-metal``), the scan shift simulation passed on all 16 chains, and
``make metal-bad-inputs`` caught its three bad inputs (a spare the layout lacks, a cell move, a fill cell
moved by a site).

The whole sign-off command then judged it with signoff/osuna_pme_metal.toml, whose frozen table keeps the
ECO layout's base layers, ports, pins, pin order, outline and clock tree:

::

    PASS  frozen       6 of 6 items passed        (base_layers: 0 changes)
    PASS  goals        8 of 8 items passed        (cells added, removed, resized, moved 0; nets rerouted 6 of at most 20)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for osuna_pme_metal: run once with --record, and commit it
    SIGNOFF FAIL osuna_pme_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the layout passed: equiv, rtl, DRC and LVS, and timing at SS, TT and FF in both modes with
the raised extraction (setup +40.2 ps at SS, hold +6.9 ps at FF, as in the ECO layout; power 92.49 mW).
The record check failed because this was the configuration's first run, with no recorded figures to
compare. A second whole run, with ``--record``, which writes the configuration's figures to
runs/signoff.csv instead of comparing them, took 27 minutes on its own:

::

    SIGNOFF PASS osuna_pme_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its rows are committed with this record, so later runs of the configuration compare against them.

The rehearsal is not a release and gives no database to the expander top.
