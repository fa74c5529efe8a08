Top runs 23 and 24, and make signoff from an empty build
========================================================

Run 23 gave each row channel of registers a clock root at its registers' centre and added the ECO stage
(``flow/top/eco.tcl``, ``make top-eco``). It routed with no router violation in 2,054 s. Its ECO found 19
slew misses on the routed parasitics, and ``repair_design`` changed none of them::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 19 slew violations.
        final |     +0.0% |       0 |       0 |            19 |         0

So the ECO now resizes the buffers (to BUFx12f) and flops (to SDFHx3) that drive pins over 90% of the
slew limit, in up to three rounds. On run 23's parasitics that cleared every miss, and run 23 was stopped
there, because the denser grid of the next commit reran the top from its floorplan anyway.

make signoff
------------

``make signoff`` ran in a fresh clone with an empty build, starting at commit 8acb7bf. The tile rebuilt from
RTL to the same database: its sign-off run again gives SIGNOFF PASS with 26 checks, the same cell area
(4,269.9 um2) and slacks (+6.3 ps setup, +7.4 ps hold). The top step then stopped::

    make[1]: *** No rule to make target 'build/vtx_top/tile/vtx_tile_slow.lib', needed by
      'build/vtx_top/stamps/build/vtx_top/tile/vtx_tile_slow.lib.md5'.  Stop.

Make uses an implicit rule only once in a chain, and the tile's timing views were built by a plain pattern
rule behind the content-stamp rule, which only worked while the files existed. They are static pattern
rules now. The same build was then brought to commit 13f4ae9 (only top scripts, tests and documents
changed) and ``make signoff`` was run again for the remaining steps (``SIGNOFF_STEPS`` from signoff-top
on), which built the top from RTL: run 24. The tile's sign-off run was repeated in that build afterwards
for the flat timing's inputs.

Run 24
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - notes
   * - global route, after repair
     - +5.0
     - +5.5
     - no overflow
   * - detailed route, 1,891 s on 8 threads
     - -
     - -
     - 0 router violations
   * - ECO stage, before its edits (sign-off extraction)
     - +37.9
     - -75.0
     - 28 drivers resized for slew, 46 hold buffers
   * - ECO stage, rerouted (1,951 s)
     - +28.7
     - +8.5
     - 1 router violation (M3 spacing)

The whole sign-off run gives SIGNOFF FAIL with 22 checks passing. Setup (+28.6 ps at SS), hold (+8.5 ps at
FF), clocks (port skew and clock slew), crossings, LVS, equivalence, the bench and gate-level simulation (with
``scan_in`` changing in every cycle), coverage and mutants pass. Of the mutants, only the two shown
equivalent in the README survive. The ir check read 1.43% on VDD and 2.19% on VSS, but with every tile at
0 W: the tile's sign-off folder in that build held a stopped run when the top's run began, so neither the
tile's power nor its passing run was found, and the levels check failed for the same reason. What fails:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - figure
     - cause and next step
   * - electrical
     - slew 0.333 ns against 0.32 ns at ``wire5159/A`` and ``wire5154/A``, SS
     - Both are loads of one net that a BUFx16f in the strip drives to the channel between tile rows 0
       and 1. Its guides run on M2 and M3 through a column channel, so the wire, not the driver, sets
       the slew. The next step is to keep such nets off M2 and M3 in the column channels, so that they
       cross the tiles on M7.
   * - routing
     - 1 M3 spacing marker, ``net4450`` to VSS at (150.849, 23.784)
     - left by the ECO stage's reroute next to the inner SRAM's halo; a reroute of that net alone is the
       next step.
   * - drc
     - 5 M6.W.2 markers (M6 at most 0.64 um wide) at the stub SRAM, on 351 of 1,755 windows
     - The stub SRAM's grid had 0.864 um M6 straps. They are now 0.576 um every 1.8 um, which the IR
       script on run 22's database reads as 1.77% (VDD) and 2.24% (VSS), as before. Not yet routed.
   * - levels, ir
     - no passing run of the tile found; tiles at 0 W
     - the stopped tile run above. Once the tile's run had been repeated, ``signoff run --only ir,levels``
       on the same database passed both: 1.77% on VDD (12.4 mV, at tile (3,3)) and 2.22% on VSS (15.5 mV,
       at the stub SRAM), against 2.5%, with 11.5 mW for each tile.
   * - slack, clocks
     - pass
     - The pending rows written after run 22 remain in the file that this run read, so the command asks
       to remove them. They are removed.

Own checks of run 24
--------------------

The four-state reset simulation and the tile's scan flush passed in the same build. The top's scan flush,
the tile's area figures, channel widths and pin alignment, and flat timing with the skew across the array
were still running when the machine stopped, and no result of them was kept. They were not run on this
database.
