Top placement, runs 1 to 7
==========================

The top's own logic is placed around the 16 tile abstracts and the three SRAMs at SS with ideal clocks and
placement parasitics, on 4 threads. The SRAMs have only a typical view, with 10% derate, and the tiles are
timed through a model written from the tile's placed database, so every figure here is an estimate.

Scan enable in the flow's own view (run 1)
------------------------------------------

With the case analysis on ``scan_en`` lifted for the whole placement, the reports timed ``scan_en`` into
every SE pin through a 10-deep BUFx16 chain (slack -362 ps). These paths exist in neither sign-off mode.
The case analysis is now lifted only around buffering and repair, and the same database read +65.9 ps.

Unconnected supplies (run 3)
----------------------------

The CI check found 3,454 buffers from timing-driven placement and repair with no supply connection
(``supply pin place3074/VDD is unconnected``). global_connect now follows every repair. The same run left
156 endpoints unconstrained, all driven by tile outputs, until the tile got a timing model in run 5.

North input row (runs 4 to 7)
-----------------------------

A region fence for the 108 link cells stopped global placement (``GPL-0304 RePlAce diverged at initial
iteration``). The link cells are now placed under their pins and held there through global placement.
Snapping the tile pitch to the 2.16 um pin grid set the channels to 7.83 um.

What fails (run 7)
------------------

All 60 setup misses went from the ``scan_in`` ports into the tiles' ``scan_in`` pins in functional mode::

    scan_in[52] (470.6 external) -> 3 buffers -> tiles.g_column[1].g_row[3].tile/scan_in[0]  slack -262

``scan_en`` is held low in that mode, so those SI pins are never selected. The functional SDC drops the setup
check on these paths with a written reason, keeps their hold, and shift mode times them in full.
Register to register, the core clock has +68.8 ps and ``axi_clk`` +323 ps, the link inputs +380 ps, the bus
into the tiles +207 ps and the outputs +376 ps (``cand_*``) and +525 ps (``s_axi_*``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
     - placed cells
     - row utilization
     - die (um)
   * - 5
     - link cells held under their pins, tile timing model
     - -262.1 ps
     - -7.78 ns
     - 31,805
     - 13.4%
     - 384.7 x 446.6
   * - 6
     - tile of 87.21 um
     - -259.6 ps
     - -7.22 ns
     - 31,848
     - 13.2%
     - 382.9 x 446.0
   * - 7
     - pitch on the pin grid, repair after legalisation
     - -228.0 ps
     - -7.11 ns
     - 31,925
     - 14.6%
     - 381.6 x 439.6

Placed cells include 3,490 taps and end caps. The CI check of the placed top was seen to fail on a
constraint that matches nothing, a mirrored tile, an SRAM moved onto a tile, a cut supply pin and a missing
database.
