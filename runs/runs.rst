Runs
====

One row for each run that reached a stage, at SS with 5% OCV and 28 ps setup uncertainty. Hold is at FF.
WNS and TNS before the clock tree are with ideal clocks and placement parasitics. Figures of the top rest on
typical-only SRAM views and a tile model written from the tile's database, so they are estimates. The
records beside this file give causes and fixes. A dash means not measured.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 5
     - tile
     - detailed placement
     - -198.4
     - -2,381
     - -48.6
     - 0.10 (GPL)
     - -
     - 4,027
   * - 6
     - tile
     - global route
     - -202.0
     - -2,580
     - +10.0
     - 0
     - -
     - 4,449
   * - 7
     - tile
     - global route
     - -175.0
     - -2,178
     - +10.0
     - 0
     - -
     - 4,354
   * - 8
     - tile
     - detailed route (16 bins)
     - +22.9 (flow's final report, which read no SPEF)
     - 0
     - -55.0
     - 0
     - 0 router violations
     - 4,367
   * - 9
     - tile
     - detailed placement
     - +4.2
     - 0
     - -48.3
     - -
     - -
     - -
   * - 10
     - tile
     - detailed placement
     - +13.2
     - 0
     - -48.5
     - -
     - -
     - -
   * - 10
     - tile
     - clock tree and repair
     - +0.6
     - 0
     - +8.2
     - -
     - -
     - -
   * - 10
     - tile
     - global route and repair
     - +5.6
     - 0
     - +10.0
     - 0
     - -
     - 4,294
   * - 10
     - tile
     - detailed route and views
     - +41.7 (flow's final report, which read no SPEF)
     - 0
     - -48.9
     - 0
     - 0 router violations
     - 4,294
   * - 10
     - tile
     - whole sign-off run
     - +5.3
     - 0
     - -3.3
     - 0
     - 0
     - 4,260
   * - 10, ECO 4
     - tile
     - hold ECO, whole sign-off run (SIGNOFF PASS)
     - +6.3
     - 0
     - +7.4
     - 0
     - 0
     - 4,270
   * - 5
     - top
     - detailed placement
     - -262.1
     - -7,780
     - -31.7
     - 1.03 (GPL)
     - -
     - 4,276
   * - 6
     - top
     - detailed placement
     - -259.6
     - -7,220
     - -32.2
     - 0.118 (GPL)
     - -
     - 4,278
   * - 7
     - top
     - detailed placement
     - -228.0
     - -7,110
     - -32.2
     - 1.13 (GPL)
     - -
     - 4,345
   * - 18
     - top
     - detailed route, stopped by DRT-0255 at the outer SRAM's pins
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 19
     - top
     - detailed route, stopped with 26 violations
     - -
     - -
     - -
     - 0
     - 26 router violations
     - -
   * - 20
     - top
     - global route and repair
     - +9.9
     - 0
     - +3.1
     - 0
     - -
     - -
   * - 20
     - top
     - detailed route, whole sign-off run (SIGNOFF FAIL)
     - -71.6
     - -1,290
     - +4.6
     - 0
     - 8 router violations, 39,323 deck markers
     - 4,599
   * - 21
     - top
     - global route (stopped)
     - -46.3
     - -101.7
     - -11.6
     - 0
     - -
     - -
   * - 22
     - top
     - detailed route, whole sign-off run (SIGNOFF FAIL)
     - +41.6
     - 0
     - -23.6
     - 0
     - 0 router violations, 0 deck markers beyond stock rules
     - 4,686
   * - 23
     - top
     - detailed route (ECO stopped)
     - -
     - -
     - -
     - 0
     - 0 router violations
     - -
   * - 24
     - top
     - ECO stage, whole sign-off run (SIGNOFF FAIL)
     - +28.6
     - 0
     - +8.5
     - 0
     - 1 router violation, 5 deck markers (M6.W.2)
     - 4,692
   * - 25
     - top
     - global route
     - -4.1
     - -4.1
     - -14.8
     - 0
     - -
     - -
   * - 26
     - top
     - ECO stage, whole sign-off run (SIGNOFF FAIL)
     - +7.6
     - 0
     - -3.1
     - 0
     - 0 router violations, 0 deck markers beyond stock rules
     - 4,702
   * - 27
     - top
     - second ECO from run 26's route, final database
     - -10.3
     - -22.0
     - +8.1
     - 0
     - 0 router violations
     - -
   * - 28
     - top
     - ECO stages, whole sign-off run (SIGNOFF FAIL, stopped before drc)
     - +9.7
     - 0
     - +8.5
     - 0
     - router patches dropped by a stage: 18,334 M2 minimum-area markers among others
     - -
   * - 29
     - top
     - final database from 6_5_masters, whole sign-off run (SIGNOFF OPEN, 28 passed)
     - +6.1
     - 0
     - +8.5
     - 0
     - 0 router violations, 0 deck markers beyond stock rules
     - 4,710
   * - 30
     - tile
     - 87.21 um outline, ECO, whole sign-off run (SIGNOFF FAIL, 26 passed)
     - +33.6
     - 0
     - -0.1
     - 0
     - 0 router violations
     - 4,317
   * - 31
     - top
     - on tile run 30's views, ECO stages, final database; sign-off run with tile run 34's views (SIGNOFF FAIL, 28 passed)
     - +44.5
     - 0
     - +9.3
     - 0
     - 0 router violations, 0 markers
     - 4,678
   * - 32
     - tile
     - grid pairs centred, slew repair in the ECO, whole sign-off run (SIGNOFF FAIL, 27 passed)
     - +31.6
     - 0
     - +1.2
     - 0
     - 0 router violations
     - 4,317
   * - 33
     - tile
     - fanout repair in the ECO, stopped in the ECO's reroute
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 34
     - tile
     - edge pairs of the grid, fanout repair, whole sign-off run (SIGNOFF FAIL, 26 passed)
     - -179.2
     - -308.5
     - +8.6
     - 0
     - 0 router violations
     - 4,326
   * - 35
     - tile
     - 87.48 um, placement repair with margins, ECO without fanout limit; whole sign-off run without --record (29 passed, record stale), then --release (SIGNOFF PASS)
     - +15.6
     - 0
     - +2.1
     - 0
     - 0 router violations
     - 4,301
   * - 36
     - tile
     - release build (make signoff from an empty build), identical to run 35; SIGNOFF PASS in make signoff
     - +15.6
     - 0
     - +2.1
     - 0
     - 0 router violations
     - 4,301
   * - 37
     - top
     - release build on tile run 36, ECO stages, final database; sign-off run in make signoff (SIGNOFF FAIL, 30 passed: slew on 3 pins)
     - +43.4
     - 0
     - +9.0
     - 0
     - 0 router violations, 0 markers
     - 4,689
   * - 38
     - top
     - run 37 with stage 6_6_repeaters (15 repeaters along the routed wire of 9 nets), final database and views; whole sign-off run (SIGNOFF PASS, 31 passed), then --release (SIGNOFF PASS, 32 passed)
     - +43.2
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 4,693
   * - 39
     - top
     - rebuilt from RTL on the tile views indexed by transition (flow of commit fd8ef07), 19 repeaters on 14 nets in 6_6_repeaters, final database and views; whole sign-off runs: SIGNOFF FAIL twice, 30 passed, on levels alone (the tile's own run was not yet in the build folder); --only levels then passed; a third whole run unfinished at the commit
     - +37.3
     - 0
     - +8.9
     - 0
     - 0 router violations
     - 4,683
   * - 40
     - top
     - clean make signoff at commit 5382247 (runs/20): diverged from run 38 at 4_2_cts_repair, 6_6_repeaters stopped on DRT-1231, no final database
     - -
     - -
     - -
     - 0
     - stopped
     - -
   * - 41
     - top
     - make signoff from an empty build (runs/21), the flow without the mirroring pass and with partial reroutes in 6_2_markers and 6_6_repeaters; built twice from RTL with equal databases at every stage; 12 repeaters on 6 nets in 6_6_repeaters; whole sign-off run SIGNOFF PASS, 31 passed
     - +39.4
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 4,683
   * - ECO 1, run 1
     - top, ECO of release 1.1 on top run 41
     - patch, repair with 52 hold buffers and final; sign-off failed on 12 nets without a wire (routing, LVS, parasitics), 28 passed
     - +39.8
     - 0
     - +4.7
     - 0
     - 0 router violations, 12 opens
     - 4,726
   * - ECO 1, run 2
     - top, ECO of release 1.1 on top run 41
     - patch with delay buffers in the read patch, final and views; sign-off SIGNOFF PASS, 31 passed; 332 cells added, 0 moved
     - +39.8
     - 0
     - +0.5
     - 0
     - 0 router violations
     - 4,727
   * - 42
     - top, release 1.2 from RTL, 14 threads
     - ``6_5_masters``; stopped in ``6_6_repeaters`` on a clock net's slew (379.2 ps at SS)
     - +53.9
     - 0
     - -2.5 after ``6_1_eco``'s repair (-32.7 before it)
     - 0
     - 0 router violations
     - -
   * - 43
     - top, release 1.2 from RTL, 14 threads
     - run 42's ``3_place.odb`` with the far branch's delay buffers as branch buffers at their loads' centre (commit c6fb859); 61 hold buffers in ``6_1_eco``, 14 repeaters on 7 nets in ``6_6_repeaters``, final database and views; ``make signoff`` SIGNOFF PASS, 31 passed
     - +53.6
     - 0
     - +8.5
     - 0
     - 0 router violations
     - 4,730.6

The release build of ``22_release_build_1_0.rst`` (``make signoff`` at commit b93a706 from an empty build)
rebuilt tile run 36 and top run 41 byte for byte, so it has no row of its own. Nor has the release build of
``24_release_build_1_1.rst`` (``make signoff`` at commit 6a368d8 from an empty build), which rebuilt tile
run 36, top run 41 and ECO 1 run 2 byte for byte. The rebuild of ``27_script_comments_rebuild.rst`` reran
four ECO stages after a change of comments and gave the same files, so it has no row either.

The top's run 17 reached global route with setup +9.5 ps, hold -2.3 ps and no overflow
(``05_top_clock_and_route.rst``). The tile's first whole sign-off run is in ``06_tile_signoff.rst``.

Records: ``01_trial_synthesis.rst`` (cell counts and ``RADIAL_BINS``), ``02_tile_placement.rst``,
``03_top_placement.rst``, ``04_tile_route.rst``, ``05_top_clock_and_route.rst``, ``06_tile_signoff.rst``, ``07_tile_hold_eco.rst``, ``08_top_route.rst``,
``09_top_signoff.rst``, ``10_top_runs_21_22.rst``, ``11_top_run24.rst``, ``12_top_runs_26_29.rst``,
``13_own_checks_fail.rst``, ``14_tile_runs_30_34.rst``, ``15_top_run_31.rst``,
``16_tile_run_35_and_views.rst``, ``17_release_build.rst``, ``18_top_run_38.rst``,
``19_views_by_transition.rst``, ``20_clean_make_signoff.rst``, ``21_make_signoff_top_run_41.rst``,
``22_release_build_1_0.rst``, ``23_eco1_peaks_dropped.rst``, ``24_release_build_1_1.rst``,
``25_counter_proofs.rst``, ``26_mutant_draws.rst``, ``27_script_comments_rebuild.rst``,
``28_release_1_2_reset_handshakes.rst``, ``29_threshold_first_pair.rst``. The tile rebuilt for release 1.2 equals tile run 36 and has no row
of its own.
