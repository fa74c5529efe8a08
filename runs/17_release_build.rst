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
