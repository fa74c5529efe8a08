Release build: make signoff from an empty build
===============================================

``make signoff`` ran in a fresh clone of commit cd8924b with an empty build folder, 8 threads, on this
machine. It built the tile (tile run 36) and the top (top run 37) from RTL, in phases whose steps run side
by side::

    == tile-views (02:24)
    == signoff-tile,top-gds+views (03:34)
    == signoff-top,own-reset-x,own-scan-tile+own-scan-top,own-tile-area,own-alignment (05:18)

Tile run 36 came out identical to tile run 35 (runs/16_tile_run_35_and_views.rst): its global-route
timing report, its LEF and its three Liberty views are the same files, byte for byte. The top's floorplan
gave a die of 383.130 x 439.020 um (168,201.7 um2, goal 168,300) with channels of 7.992 and 7.944 um.

Two faults of the procedure showed in this build.

- The tile's sign-off run failed its faults check, because the planted scan fault reads the tile's
  netlist for the scan flush, which the build wrote only in the next phase
  (``scan shift: build/own_checks/vtx_tile_9_1_eco.v not found``). Earlier builds had an older netlist
  lying in the build folder. Both sign-off runs now depend on the netlists that their faults read
  (commit 6feb96e).
- The top's LEF and Liberty under views/ were those of top run 31, so its sign-off run could only fail
  the rebuilt check. The views of a build can only be committed after it.

The run was therefore stopped at 05:18, as the top's sign-off run began. The top's views of this build
were committed (commit ced150d), and ``make signoff`` was started again at that commit on the same build
folder. Every build stage was up to date by content, so it rebuilt nothing and ran every sign-off run and
own check again.

Results
-------

The second ``make signoff`` gave::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF FAIL vtx_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, record
    figures: die_area_um2=1.682e+05 cell_area_um2=4688.6 power_mw=222.38 setup_slack_ns=0.043419 hold_slack_ns=0.009002

The top's only failing check is the slew limit::

    fail slew/func/SS: 3 pins over; worst place3669/A 0.3305 ns (at most 0.32), eco_slew_buffer7450/A 0.3273 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst eco_slew_buffer7450/A 0.3228 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst eco_slew_buffer7450/A 0.3222 ns (at most 0.32)

All three pins are inputs of BUFx12f repeaters at the far end of single-load nets of 95 to 115 um
(bounding box) in the channels. ``place3669`` is driven by a BUFx3 in SLVT 115 um away, and
``eco_slew_buffer7450`` by a BUFx12f in SLVT 97 um away. The ECO (6_1_eco) repairs slew against 256 ps
before it reroutes every net, and these nets met that target on the routing of 6_0_clock. After the
reroute they read up to 342 ps in the ECO's own extraction (reports/6_4_slew.txt), and the stage after the
reroute may only change threshold flavours, which leaves a wire-bound slew where it is. Run 31 had no such
net. The fix is for the routed database: a stage after 6_2_markers that gives the drivers of the
remaining misses a stronger cell or a repeater and reroutes only their nets, with the top's sign-off run
after it. It was not run in this session.

A what-if on the final database and its SPEF at SS (drivers swapped to BUFx16f in the timer only, wires
unchanged) shows which of the two each net needs::

    place3669/A             330.5 ps, BUFx3 driver     -> 279.5 ps
    place3752/A             324.4 ps, BUFx3 driver     -> 272.2 ps
    place3761/A             313.2 ps, BUFx3 driver     -> 261.2 ps
    eco_slew_buffer7450/A   327.3 ps, BUFx12f driver   -> 322.7 ps
    eco_slew_buffer7428/A   310.6 ps, BUFx12f driver   -> 306.4 ps

The three nets behind a BUFx3 close with a stronger driver. The two ending at an ECO buffer are bound by
the wire: the ECO put one buffer halfway along a net of about 190 um, and each half is still near 100 um,
so those need a repeater every 60 um or so rather than one at the middle.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 31
     - top run 37
   * - die
     - 381.564 x 438.210 um, 167,205 um2
     - 383.130 x 439.020 um, 168,201.7 um2 (goal 168,300)
   * - setup at SS, hold at FF (sign-off)
     - +44.5 ps, +9.3 ps
     - +43.4 ps, +9.0 ps
   * - port skew SS / TT / FF
     - 16.7 / 10.6 / 19.0 ps
     - 8.6 / 13.4 / 23.8 ps
   * - tile clock pins after 6_0_clock, SS / FF
     - 4.8 ps, trimmed to 2.9 ps
     - 9.4 / 8.2 ps, trimmed to 6.1 / 5.4 ps
   * - clock slew at TT
     - 45.6 ps
     - 48.3 ps
   * - IR drop VDD / VSS
     - 1.82% / 2.39%
     - 2.02% / 2.12%
   * - slew over 320 ps
     - none
     - 3 pins at SS, up to 330.5 ps
   * - channels, worst alignment excess
     - 7.830 / 8.022 um, 1.546 um
     - 7.992 / 7.944 um, 1.912 um
   * - detailed route, ECO (s)
     - 2,251, 2,243
     - 2,079, 2,629
   * - sign-off
     - FAIL, 28 passed (tile LEF, levels)
     - FAIL, 30 passed (slew)

Own checks
----------

All ran in the second ``make signoff`` (phases 3 and 4, 05:38 to 07:12)::

    RESET X CHECK PASS                      2093 samples judged, 0 unknown outputs
    scan shift: vtx_tile, 4 chains, every one of 4026 flops on exactly one chain
    scan shift: vtx_top, 72 chains, every one of 70009 flops on exactly one chain
    PASS utilization 56.91% 56.50% to 57.50%
    PASS wire_excess 1.912 2.000
    PASS flat_setup_SS_func 43.4 0         PASS flat_hold_SS_func 19.1 0
    PASS flat_setup_FF_func 225.4 0        PASS flat_hold_FF_func 4.9 0
    PASS array_skew_SS 38.5 100            PASS array_skew_FF 32.8 100
    PASS tile_pin_skew_SS 8.7 50           PASS tile_inside_skew_SS 29.8 50
    FAIL view_difference_SS_func 37.2 10   FAIL view_difference_FF_func 26.1 10
    FAIL view_difference_top_SS_func 125.7 10
    FAIL view_difference_top_FF_func 65.1 10

Flat hold at FF is +4.9 ps, at a scan input inside tile (0,1), where the tile alone has +2.1 ps at its own
ports. The worst hop between neighbouring tiles has 141.9 ps of hold slack at FF. The view comparisons
are discussed in runs/16_tile_run_35_and_views.rst: the tile's views moved from 63.4 / 51.2 ps to 37.2 /
31.2 ps at SS with each input's own variation, and the top's views miss only on output hold.

``make signoff`` therefore ended with ``signoff-top``, ``own-view-compare`` and ``own-top-view-compare``
failed. Not run: ``signoff run --release`` on the top, which would fail on the slew miss and on its open
pending rows. The tile's ``--release`` run passed on tile run 35 (SIGNOFF PASS, 30 passed, commit 1167033).
