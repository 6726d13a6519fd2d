Runs
====

One row for each run that decided something. Stage is the last stage the run reached. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty of 27 ps. "Ideal" means before the
clock tree. Area is the placed core area of cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - RTL of 107cd2e
     - detailed placement, SLOTS = 64
     - +18.6 (ideal)
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 55.8% utilization
     - `01_first_synthesis.rst`
   * - 02
     - RTL of 39df84c
     - detailed placement, SLOTS = 45 and 46
     - met (ideal)
     - 0
     - not run
     - not run
     - not run
     - 
     - `02_slots.rst`
   * - 03
     - 39df84c
     - detailed placement, SLOTS = 45
     - +22.4 (ideal)
     - 0
     - not run
     - not run
     - not run
     - 16,406 (55%)
     - `03_trial_placement.rst`
   * - 04
     - 93f75db
     - routed, merged GDS, whole sign-off run
     - +31.4 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 953 V6 spacing and M7 width (sign-off deck, 66 of 330 windows); 0 from the router
     - 17,097 (58%)
     - `04_first_route.rst`
   * - 05
     - RTL of 19ebbdc
     - detailed placement, SLOTS = 42, 43 and 44, after the second review's changes
     - met (ideal)
     - 0
     - not run
     - not run
     - not run
     - 16,428 (55%) at SLOTS = 43
     - `05_second_review.rst`
   * - 06
     - 672d4bb
     - routed, merged GDS, whole sign-off run
     - +47.3 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck (66 of 330 windows); 0 from the router
     - 17,337 (58%)
     - `06_frozen_route.rst`
   * - 07
     - b16b187 (layout of 672d4bb)
     - whole sign-off run, SIGNOFF PASS
     - +47.3 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck (66 of 330 windows); 0 from the router
     - 17,337 (58%)
     - `07_signoff_pass.rst`
   * - 08
     - d48878e, clean checkout
     - frozen layout, whole sign-off run, SIGNOFF PASS, own checks
     - +47.3 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck (66 of 330 windows); 0 from the router
     - 17,189 (58.0%)
     - `08_frozen_closure.rst`
   * - 09
     - layout of d48878e
     - frozen layout timed with the kit update's extraction rules, before any edit
     - +40.2 (sign-off, raised capacitance)
     - 0
     - +5.7 (sign-off, FF)
     - not run
     - not run
     - 17,189 (58.0%)
     - `09_kit_update_whatif.rst`
   * - 10
     - d48878e, clean checkout
     - ECO layout, whole sign-off run, SIGNOFF PASS, own checks
     - +38.5 (sign-off, raised capacitance)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck (66 of 330 windows); 0 from the router
     - 17,381 (58.6%)
     - `10_eco.rst`
   * - 11
     - 55407f1 and c902edf (layouts of d48878e)
     - release runs of both configurations, SIGNOFF PASS
     - +47.3 and +38.5 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck (66 of 330 windows); 0 from the router
     - 17,189 and 17,381
     - `11_release.rst`
   * - 12
     - bd6b2d3, clean checkout
     - both layouts rebuilt with the second scan stitch and the hold cells, whole sign-off runs, SIGNOFF PASS,
       own checks
     - +39.1 and +36.9 (sign-off)
     - 0
     - +5.7 and +5.5 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,741 (56.5%) and 16,933 (57.1%)
     - `12_hold_recovery.rst`
   * - 13
     - 381a1b8 (layouts of bd6b2d3)
     - release runs of both configurations, SIGNOFF PASS
     - +39.1 and +36.9 (sign-off)
     - 0
     - +5.7 and +5.5 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,741 and 16,933
     - `13_release_1_1.rst`
   * - 14
     - 5d7ad2b to ea2fc38, main build
     - spare clusters, spare clock taps, fast-corner hold stage; trials timed by ``signoff --only slack``
     - +41.6 and +32.3 (sign-off, trial c)
     - 0
     - +3.9 and +4.5 before the stage, +7.5 and +8.0 after (sign-off, FF)
     - 0 over physical tracks
     - not run
     - not measured
     - `14_spare_cells.rst`
   * - 15
     - 27ce84e, clean checkout
     - both layouts rebuilt with spares, whole sign-off runs: frozen SIGNOFF PASS, ECO SIGNOFF FAIL on its
       goal of removed cells (497 of at most 496); trials of the hold and adder fixes that followed
     - +41.6 and +32.3 (sign-off)
     - 0
     - +7.5 and +8.0 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,906 and 17,098
     - `15_spares_first_signoff.rst`
   * - 16
     - 763ed4a, clean checkout
     - frozen layout rebuilt and signed off, SIGNOFF PASS; power 1.02% and cell area 1.05% over release 1.1's,
       from a larger clock tree; stopped in the ECO's sign-off
     - +27.6 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,978
     - `16_adder_bar_clock_tree.rst`
   * - 17
     - 7a46d48, clean checkout
     - both layouts with spares rebuilt, whole sign-off runs, SIGNOFF PASS, own checks; power 0.61% over
       release 1.1's (pending)
     - +31.2 and +40.2 (sign-off)
     - 0
     - +6.7 and +6.9 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957 (57.2%) and 17,143 (57.8%)
     - `17_release_1_2_signoff.rst`
   * - 18
     - 8b2c3ef (layouts of 7a46d48); metal-only change at 7a46d48
     - release runs of both configurations, SIGNOFF PASS; metal-only rehearsal on the ECO layout judged in
       full by its own configuration
     - +31.2 and +40.2; +40.2 after the metal-only change (sign-off)
     - 0
     - +6.7 and +6.9; +6.9 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957 and 17,143; the same
     - `18_release_1_2_and_metal.rst`
   * - 19
     - layouts of 7a46d48 (run 17) and 381a1b8 (run 12), no layout built
     - analyses: release 1.2's setup loss, SRAM clock leads and hold cells, the spare registers' clock
       power
     - +31.2 (sign-off of run 17)
     - 0
     - +6.7 (sign-off of run 17, FF)
     - not run
     - not run
     - 16,957 (run 17)
     - `19_release_1_2_analyses.rst`
   * - 20
     - metal stage of 01349fe and sources of 654f611, on the ECO layout of run 17
     - the settle floor on 48 spares of the ECO layout: draft timed at SS, then the change as made; a trial
       sign-off without the bench passed every layout, logic and timing check
     - draft: -34.1 on the read-back of bit 9; made: +30.1 on the change's paths, +40.2 at sign-off
     - 0
     - +6.9 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 17,143 (no cell changed)
     - `20_settle_floor_change.rst`
   * - 21
     - 654f611
     - make signoff of release 1.3 from a clean checkout: frozen, ECO and metal-only layouts, SIGNOFF PASS
       on all three with --record, every own check passing
     - +31.2, +40.2 and +40.2
     - 0
     - +6.7, +6.9 and +6.9 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957, 17,143 and 17,143
     - `21_release_1_3_signoff.rst`
   * - 22
     - fb95153 (layouts of 654f611, run 21)
     - release runs of the three configurations, SIGNOFF PASS; a first metal-only run ended for want of memory
       and was run again
     - +31.2, +40.2 and +40.2 (sign-off)
     - 0
     - +6.7, +6.9 and +6.9 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957, 17,143 and 17,143
     - `22_release_1_3.rst`
   * - 23
     - c84e791 to e0f9fcf
     - revision B's flow: taps by pin latency, then hung up their branches; hold left to extracted wires and a
       last hold ECO; synthesis and tree options tried for power; the last build judged by sign-off's
       power and slack checks
     - +48.3 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 0 over physical tracks
     - 0 from the router
     - 17,340 (58%)
     - `23_revision_b_flow.rst`
   * - 24
     - e0f9fcf
     - make signoff of release 2.0 from a clean checkout: frozen, ECO, metal-only and revision B layouts with
       --record; the three released layouts byte for byte, SIGNOFF PASS on them and SIGNOFF OPEN on
       revision B (both power goals missed and listed)
     - +31.2, +40.2, +40.2 and +48.3
     - 0
     - +6.7, +6.9, +6.9 and +6.6 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957, 17,143, 17,143 and 17,340
     - `24_release_2_0_signoff.rst`
   * - 25
     - 12bb8f4
     - release runs of release 2.0 on layouts rebuilt in a clean clone (the three released ones byte for
       byte): SIGNOFF PASS on the frozen, ECO and metal-only layouts, SIGNOFF FAIL on revision B's two open
       power goals alone; record 24 of 24 in all four; hand-off views and CI rehearsal
     - +31.2, +40.2, +40.2 and +48.3
     - 0
     - +6.7, +6.9, +6.9 and +6.6 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957, 17,143, 17,143 and 17,340
     - `25_release_2_0.rst`
   * - 26
     - 152e803 to b335d5b
     - floor steps on revision B's spares: two drafts (reset net, then reach 26.68 um), the change from the 8
       clusters nearest the register unit (43 spares, 95 nets rerouted, reach 22.86 um), proof, trial
       sign-off without the bench, then the bench patch
     - +62.7 on the change's paths (the router, SS), +48.3 at the trial sign-off
     - 0
     - +6.6 (trial sign-off, FF); +16.6 on the change's paths
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 17,340 (no cell changed)
     - `26_floor_steps_change.rst`
   * - 27
     - b335d5b
     - make signoff of release 2.1 from a clean checkout, five configurations with --record in two lanes: the
       four released layouts byte for byte, SIGNOFF PASS on the frozen, ECO, metal-only and floor steps'
       layouts, SIGNOFF OPEN on revision B (its two power goals, listed); CI rehearsal beside it
     - +31.2, +40.2, +40.2, +48.3 and +48.3
     - 0
     - +6.7, +6.9, +6.9, +6.6 and +6.6 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 16,957, 17,143, 17,143, 17,340 and 17,340
     - `27_release_2_1_signoff.rst`
   * - 28
     - ff85588 to b5c6342
     - revision C's flow: the floor steps' RTL on it (hold +4.8 ps at sign-off, padded to +7.2 against
       OpenROAD's extraction), then the fixed RTL (43 clock gates lost and restored, the route gate missed by
       0.01 ps on the count path and met with the decoded slot), the review's escape; sign-off of slack,
       clocks and power on four layouts
     - +34.4, +35.7, +36.5 and +56.7 (sign-off, SS)
     - 0
     - +4.8, +7.2, +7.1 and +7.2 (sign-off, FF)
     - 0 over physical tracks
     - not run (judged in run 29)
     - 17,550 (59%, the last layout)
     - `28_revision_c_flow.rst`
   * - 29
     - b5c6342
     - make signoff of release 3.0 from a clean checkout: revision B byte for byte, revision C judged with
       --record, SIGNOFF OPEN on its two listed power goals, own checks passing but the remap port skew and
       power by group (listed); CI rehearsal beside it
     - +56.7 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 17,550 (59%)
     - `29_release_3_0_signoff.rst`
   * - 30
     - cdb8f53 (bench), b5c6342 (release run)
     - better tests for mutants 20, 21 and 91 and review cases G4 and G6 (mutants 28 of 30 and 20 of 20);
       release run of run 29's layouts, SIGNOFF FAIL on the two listed power goals; CI rehearsal
     - +56.7 (sign-off, release run)
     - 0
     - +7.2 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck; 0 from the router
     - 17,550 (59%)
     - `30_release_3_0_tests.rst`
   * - 31
     - 9c7587f to 8b8f9d4
     - revision D's flow: three trial layouts (hold gate on global routes, three and four stages), the bench's
       new tests on revision C and D, two mutants of the mends left and then caught, a probe of the copy rate
       against the fabric's latency
     - +46.3 (sign-off, four stages)
     - 0
     - +7.0 (sign-off, FF)
     - 0 over physical tracks
     - not run
     - 17,797 (59%)
     - `31_revision_d_flow.rst`
   * - 32
     - e435c26
     - make signoff of release 4.0 from a clean clone: revision D byte for byte as run 31's trial; bench,
       coverage and mutants failed on the bench's short_round_rate window (mended in 16856ce); not finished
       when the release was written
     - +46.3 (sign-off)
     - 0
     - +7.0 (sign-off, FF)
     - 0 over physical tracks
     - not reported
     - 17,797 (59%)
     - `32_release_4_0_signoff.rst`
   * - 33
     - 211ef9d to bc76084
     - revision D's static drop traced to the feedthrough's repeaters in the port 0 bitmap channel's top rows,
       which a keep-out clears; the bitmap model's check armed after the first edge without a mark, so
       gate-level starts from all ones pass
     - +39.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0 over physical tracks
     - 0 from the router
     - 17,793 (59%)
     - `33_revision_d_ir_and_gatesim.rst`
   * - 34
     - bc76084
     - make signoff from a clean clone: revision D byte for byte as run 33's; every check reported passed but
       ir and gatesim, which failed only on pending rows left for misses that no longer occur; stopped in the
       clocks check to free memory for run 35
     - +39.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck
     - 17,793 (59%)
     - `35_release_4_0_signoff.rst`
   * - 35
     - 10c2489
     - make signoff of release 4.0 from a clean clone: revision D byte for byte as run 33's; SIGNOFF OPEN with
       28 checks passed and the two power goals open; the bench then gained abort_read_slots (3607a9e), whose
       CI rehearsal passed
     - +39.6 (sign-off)
     - 0
     - +7.2 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck
     - 17,793 (59%)
     - `35_release_4_0_signoff.rst`
   * - 36
     - 42f4132 to f94a2cd
     - revision E's flow: the SRAM group taps by a window of lead at the fast corner through a buffer at a
       tree net, setup repaired to 35 ps on extracted wires; own checks pass but power by group
     - +39.0 (router)
     - 0
     - +7.84 (router, FF)
     - 0 over physical tracks
     - 0 (router)
     - 17,784 (59%)
     - `36_revision_e_flow.rst`
   * - 37
     - 6a7b658
     - make signoff of release 5.0 from a clean clone: revision E byte for byte as run 36's, revision B as
       release 2.1's; SIGNOFF OPEN with 28 checks passed and the two power goals open; CI rehearsal of
       95c6360 passed
     - +40.1 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0 over physical tracks
     - 0 judged by the sign-off deck
     - 17,784 (59%)
     - `37_release_5_0_signoff.rst`
