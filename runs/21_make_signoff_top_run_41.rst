make signoff with top run 41
============================

``make signoff`` was run from an empty build folder in a fresh clone, at 8 threads, to build both levels
from RTL on the flow without the mirroring pass (commit 1799c5f) and sign them off in one run. Its top is
top run 41. A second build of the same top, in a folder of its own, ran ahead of it from the same inputs
and served to try each fix before the clean build reached the stage that reads it, and to compare the two
builds stage by stage.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - how it was made
   * - clean build
     - clone of commit 3a2de93 with an empty build folder, ``make signoff`` started at 18:27
   * - second build
     - the top's stages 1_synth to 5_groute made in the previous session at commit 1799c5f's flow (which
       equals 3a2de93's for those stages) on tile run 36's views, then ``make top-gds views`` from 18:27 on,
       run at a lower priority (nice 10) from 20:00

The clean build's clone was moved forward three times while it ran, each time before the first stage that
reads a changed file; make's content stamps decide which stages a change reaches, and each stamp is read
only when make reaches the stage that needs it:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what changed
     - where the clean build stood
   * - 19:20
     - 80a8200
     - ``6_6_repeaters`` routes again in a new session after DRT-1231; the top's scan flush may run two hours
     - tile detailed routing; no top stage begun
   * - 21:00
     - b08144d
     - ``6_2_markers`` reroutes only the nets of the cells it moves and the markers' nets; the new-session
       fallback moves into flow/top/eco_steps.tcl
     - top detailed routing (``6_route``), which ended at 21:12; no ECO stage begun
   * - 21:14
     - 6e52336
     - the top's Liberty views get clock tree paths measured over every sink
     - ``6_0_clock``
   * - 22:47
     - abfeaaa
     - the top's LEF and Liberty views under views/, copied from the second build, whose top had reached its
       views first
     - writing the top's Liberty views; they ended at 22:51 and equal the committed ones byte for byte

No stage of the clean build had read a file before it changed. The loop of ``make signoff`` that starts
each phase was held (SIGSTOP) from 22:13 to 22:54, so that the sign-off phase could not begin before the
views were committed and compared; the top's steps had ended at 22:52, so the hold cost two minutes.

Result
------

.. list-table::
   :header-rows: 1

   * - phase, started
     - step
     - result
   * - tile to views, 18:27
     - tile, 103 minutes beside the second build
     - ``9_1_eco.odb``, the LEF and every Liberty view equal tile run 36's byte for byte
   * - 20:10
     - tile sign-off
     - SIGNOFF PASS, 29 passed; setup +15.6 ps, hold +2.1 ps
   * -
     - top to GDS and views (top run 41), 162 minutes
     - every stage ended; 0 router violations; flow report setup +39.43 ps, hold +9.03 ps
   * - 22:54
     - top sign-off
     - SIGNOFF PASS, 31 passed (``rebuilt``: 7 of 7, the committed views equal this build's; ``levels``
       read the tile's run of 20:30)
   * -
     - four-state reset, tile area, alignment
     - pass: 2,093 samples; utilization 56.91%, hold buffers 4.78%, SLVT 0.48%; wire excess 1.912 um
   * -
     - scan flush of the tile, then of the top
     - pass: the tile's 4,026 flops on 4 chains in 2 minutes; the top's 70,009 flops on 72 chains, 0 bits differing, in 55 minutes (the limit of two hours, from commit 80a8200, was not needed this time)
   * - 23:53
     - flat timing, both view comparisons
     - pass. Flat timing of both levels: setup +39.4 ps (SS) and +205.7 ps (FF), hold +18.8 ps (SS) and
       +4.9 ps (FF), in both modes; skew across the array 38.5 ps at SS (tile pins 8.7, inside a tile
       29.8) and 32.5 ps at FF (8.2, 24.3); every hop between neighbouring tiles at least 140.3 ps of hold
       at FF. The tile's views against flat timing within 4.8 ps (SS) and 4.1 ps (FF); the top's views
       against the routed top within 2.7 and 1.6 ps. ``make signoff: every step passed`` at 00:28

The top's sign-off figures (SS unless named): setup +39.4 ps, hold +9.0 ps at FF, output hold +34.1 ps at
FF; worst slew 276.3 ps against 320 ps; port skew of ``clk`` 22.5 / 15.7 / 13.1 ps at SS / TT / FF
against 47.1 ps, of ``axi_clk`` 29.5 / 21.7 / 17.1 ps against 94.1 ps; clock slew 44.3 ps at TT against
60 ps; IR drop 2.02% (VDD) and 2.12% (VSS) against 2.5%; power 222.3 mW at TT (estimate, typical-only SRAM
views); cell area 4,683.4 um2 of the top's own cells; 0 router violations, DRC and LVS pass; lines 99.9%,
branches 98.3%; mutants 29 of 30 and 19 of 20. runs/signoff.csv holds the figures this run recorded.

Stage by stage
--------------

Every database of the top was compared between the two builds with ``cmp``: ``1_synth.v``,
``2_floorplan.odb``, ``3_1_global_place.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``,
``5_groute.odb`` and its guide, ``6_route.odb``, ``6_0_clock.odb``, ``6_1_eco.odb``, ``6_2_markers.odb``,
``6_3_clock.odb``, ``6_4_slew.odb``, ``6_5_masters.odb``, ``6_6_repeaters.odb``, ``6_final.odb``, its DEF
and netlist, and the LEF and the six Liberty views are equal byte for byte. The SPEF of ``6_3_clock``
differs in its ``*DATE`` line alone, and the GDS in the dates of its library and structure records alone
(compared record by record with those dates left out). In the second build, stages 1 to 5 ran in the
previous session and the rest in this one, at two priorities, and ``6_0_clock`` and ``6_1_eco`` ran twice
(once before the change of eco_steps.tcl) with equal results. So the top's flow, at 8 threads, gives one
database from one input in every stage that this run took; the branches that it did not take (DRT-1231 in
a partial reroute) were not repeated.

Release runs
------------

``signoff run signoff/vtx_tile.toml --release -j 4 --out /var/cache/clean2-release/vtx_tile`` on the clean
build (commit abfeaaa, 4 threads beside the top's sign-off run): SIGNOFF PASS vtx_tile, 30 passed.
``signoff run signoff/vtx_top.toml --release -j 8 --out /var/cache/clean2-release/vtx_top``, started
at 23:41 on the clean build in its clone (commit abfeaaa with runs/signoff.csv as the run above recorded
it, which commit c2612b3 holds), beside the flat timing runs: SIGNOFF FAIL, 31 passed, failed: faults.
Every check but the planted faults passed (``record`` 15 of 15). Three faults were caught; the fourth,
``scan_top_cut``, did not get that far: its clean run, the top's scan flush before the cut is planted, had
not ended after signoff's 60 minutes::

    ERROR faults       3 of 4 items passed, 3604 s
            error scan_top_cut: bash had not finished after 60 minutes (patience = 3 triples every time-out)

The same flush took 55 minutes in the clean build's phase 3, and in top run 38's release run it passed.
The release run of the top is open: it needs a machine without other runs, or signoff's ``patience``
setting, which the message names, read in ``signoff help`` before it is used.

The DRT-1231 fallback
---------------------

Top run 40's ``6_6_repeaters`` (runs/20_clean_make_signoff.rst) had stopped on::

    [ERROR DRT-1231] Pin column_adder.sat\[3\]\[5\]$_DFF_P_/SE does not have access point

The stage was run again on a copy of that build's ``6_5_masters.odb`` and ``6_3_clock.spef`` with the new
script (commit 80a8200), at 8 threads and a lower priority beside both builds. The partial reroute
stopped at the same pin and the same point (60% of the first iteration, 8 min 46 s). The net of the pin,
``net4444`` (a scan enable net of 16 pins, with 31 guide boxes in the database), then lost its wires, the
database was written, and a new openroad session routed it with the 27 changed nets::

    reroute: DRT-1231 on a pin of net4444, which loses its wires and keeps its guide
    [INFO DRT-0199]   Number of violations = 589.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Five iterations, 31 minutes, 17 repeaters. The message of commit 80a8200 says "in 64 iterations"; 64 is
the router's limit, and the route took five. The stage's database from this test was not timed or signed
off, since run 40 was not carried further.

The marker stage
----------------

On this top, ``6_1_eco`` (which reroutes every net) ended with one marker, in both builds::

    violation type: Metal Spacing
        srcs: net:net4281 net:VSS
        bbox = (99.0000, 49.6490) - (99.0180, 49.6630) on Layer M3

``6_2_markers`` moved the two flops beside it by 0.54 um, as it did for the marker of an earlier run, and
then rerouted every signal net. In the second build that reroute went from 6 to 4 to 2 markers over 31
iterations, each at another place, since every net took another path; it was stopped there. The stage now
reroutes only the nets of the moved cells and the markers' own nets (8 nets here, every net on the two
flops, ``net4281`` and a clock leaf net among them), through the same partial reroute as ``6_6_repeaters``
with its fallback. In the second build: 4 markers after the first iteration, then 1, then 0.

The clock tree paths of the top's views
---------------------------------------

The views of top run 39 gave ``clk`` a minimum clock tree path above its maximum at FF (311.1 and
175.9 ps), and the cause had not been found (runs/19_views_by_transition.rst). The arrivals at every
sink of each clock were measured in the session that writes the view, at nominal delay from an ideal edge,
on run 39's database: the clock pins of the top's registers and SRAMs, and each tile's clock pin plus the
tile view's own clock tree path at that corner. ``write_timing_model`` had written one of the two ends
from the tiles' clock pins alone, without the tiles' own trees: the minimum at SS and the maximum at FF.

.. list-table::
   :header-rows: 1

   * - corner, clock
     - written (rise / fall)
     - measured over 5,400 sinks (rise / fall)
   * - SS, ``clk`` minimum
     - 232.4 / 246.7 ps
     - 488.2 / 531.8 ps
   * - SS, ``clk`` maximum
     - 573.7 / 644.3 ps
     - the same
   * - FF, ``clk`` minimum
     - 311.1 / 326.4 ps
     - the same
   * - FF, ``clk`` maximum
     - 175.9 / 187.3 ps
     - 353.6 / 371.0 ps

The paths of ``s_axi_aclk`` (212 sinks) were written as measured at both corners. The top's Liberty
script (flow/top/liberty.tcl) now writes each clock's paths as measured, and stops if a clock has no sink,
if a view lacks one of the four values, or if the SDC gives a clock a waveform of its own (the falling
edge's arrivals are counted from half a period). The message of commit 6e52336 says that every other value
was unchanged; that holds at FF, where it was tried first, and the SS minimum changed too, as above.

What went unchecked
-------------------

* The clone moved forward four times during the run, as listed above. Every content stamp of the build
  (148) equals the files of commit abfeaaa at the end, and the second build shows that each stage gives one
  database from one input, but one ``make signoff`` at a single commit that is never moved has not been
  run.
* The fallback for DRT-1231 was exercised only on top run 40's database, and the partial reroute of
  ``6_2_markers`` only on this top; neither branch was taken in the clean build, whose two partial
  reroutes ended without DRT-1231 (``6_2_markers``: 4, 1, 0 violations; ``6_6_repeaters``: 221, 2, 2, 0).
* The clock tree paths written by flow/top/liberty.tcl were not read by a clock tree builder; the top's
  own tree reads only the tile's, which are unchanged.
* Both builds ran at 8 threads; another thread count gives other databases.
