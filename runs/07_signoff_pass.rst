Run 07: whole sign-off run with the twelve-run bench
=====================================================

Commit b16b187: the layout of run 06 (commit 672d4bb; nothing that the layout depends on changed since)
and the bench folded into twelve runs. ``signoff run signoff/osuna_pme.toml -j 6 --record``, 57 minutes.
Every figure in runs/signoff.csv came out the same as in run 06.

Verdict
-------

``SIGNOFF PASS osuna_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  grid         7 of 7 items passed, 328 s
    PASS  crossings    3 of 3 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  rtl          6 of 6 items passed, 1036 s
    PASS  placement    4 of 4 items passed, 1045 s
    PASS  bench        16 of 16 items passed, 1102 s
    PASS  parasitics   3 of 3 items passed, 1153 s
    PASS  electrical   13 of 13 items passed, 1154 s
    PASS  corners      11 of 11 items passed, 1158 s
    PASS  slack        36 of 36 items passed, 1158 s
    PASS  power        4 of 4 items passed, 1430 s
    PASS  coverage     3 of 3 items passed, 1466 s
    PASS  routing      5 of 5 items passed, 1634 s
    PASS  macros       19 of 19 items passed, 2152 s
    PASS  ir           2 of 2 items passed, 2254 s
    PASS  gatesim      24 of 24 items passed, 2443 s
    PASS  drc          3 of 3 items passed, 2733 s
    PASS  mutants      2 of 2 items passed, 3081 s
    PASS  exceptions   3 of 3 items passed, 3439 s
    PASS  clocks       16 of 16 items passed, 3440 s
    PASS  constrained  19 of 19 items passed, 3440 s
    PASS  sdc          21 of 21 items passed, 3444 s
    PASS  goals        1 of 1 items passed, 0 s

Figures: setup +47.3 ps (func, SS), hold +5.7 ps (FF, both modes), static drop 2.06% VDD and 1.50% VSS,
worst slew 0.234 ns, 92.0 mW in the workload run at TT, coverage 99.56% of lines and 98.97% of branches,
mutants 27 of 30 and 19 of 20. The DRC deck ran on 66 of the die's 330 windows, as the command draws them.

What came after
---------------

Commit aa3d7d8 added two cases to existing bench runs, for mutants 20 and 106 of this run (tb/README.rst,
"Surviving mutants"). It changes only tb/. Its CI run on a clean clone passed lock, design, bench,
coverage and mutants (27 of 30 and 20 of 20, with mutant 20 still surviving), the flow to placement,
equivalence and the early sign-off. The whole command was not run again on it.
