Release build 1.0: make signoff at one commit
=============================================

``make signoff`` was run at commit b93a706 in a fresh clone with an empty build folder, at
8 threads, and the clone was not moved while it ran. It built both levels from RTL and signed them off in
four phases whose steps run side by side. Commit b93a706 differs from abfeaaa, the commit at which the
previous clean build ended (runs/21_make_signoff_top_run_41.rst), in documents, runs/signoff.csv and the
top's sign-off configuration (``patience``) alone, so no flow stage reads a changed file; this build was
run to show the whole sign-off from one commit without a change in between, and to compare its files
with that build's.

Phases
------

.. list-table::
   :header-rows: 1

   * - phase, started
     - step
     - result
   * - tile to views, 02:11
     - tile, 90 minutes
     - every database of the tile (``2_floorplan.odb`` to ``9_1_eco.odb``), its LEF, DEF, netlist and six
       Liberty views equal those of the previous clean build (tile run 36) byte for byte; its SPEF differs in
       the ``*DATE`` line alone and its GDS in the dates of its library and structure records alone
   * - 03:41
     - tile sign-off
     - SIGNOFF PASS vtx_tile, 29 passed; setup +15.6 ps, hold +2.1 ps
   * -
     - top to GDS and views, 165 minutes
     - every stage of the top equals top run 41's byte for byte (list below)
   * - 06:26
     - top sign-off
     - SIGNOFF PASS vtx_top, 31 passed (``rebuilt`` 7 of 7; ``levels`` read the tile's run of this build); setup +39.4 ps, hold +9.0 ps, power 222.3 mW, the figures of top run 41
   * -
     - four-state reset, tile area, alignment
     - pass: 2,093 samples, 0 unknown outputs; utilization 56.91% (56.50% to 57.50%); unrouted tile nets 0, wire excess 1.912 um (at most 2.000)
   * -
     - scan flush of the tile, then of the top
     - pass: the tile's 4,026 flops on 4 chains; the top's 70,009 flops on 72 chains, 0 bits differing and 0 unknown on every chain, its simulation 06:32 to 07:35 (63 minutes, under its two-hour limit)
   * - 07:35
     - flat timing, both view comparisons
     - pass, with the figures of runs/21. Flat timing of both levels: setup +39.4 ps (SS) and +205.7 ps
       (FF), hold +18.8 ps (SS) and +4.9 ps (FF), in both modes; skew across the array 38.5 ps at SS (tile
       pins 8.7, inside a tile 29.8) and 32.5 ps at FF (8.2, 24.3); every hop between neighbouring tiles
       at least 140.3 ps of hold at FF. The tile's views against flat timing within 4.8 ps (SS) and 4.1 ps
       (FF); the top's views against the routed top within 2.7 and 1.6 ps

The run ended at 08:08 (5 hours 57 minutes, beside the top's release run from 04:44 and two CI runs at a
lower priority) with::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, antenna, record
    make signoff: every step passed

Equal files
-----------

Each file of the top was compared with the same file of the previous clean build (top run 41) with
``cmp``: ``1_synth.v``, ``2_floorplan.odb``, ``3_1_global_place.odb``, ``3_place.odb``, ``4_1_cts.odb``,
``4_cts.odb``, ``5_groute.odb`` and its guide, ``6_route.odb``, ``6_0_clock.odb``, ``6_1_eco.odb``,
``6_2_markers.odb``, ``6_3_clock.odb``, ``6_4_slew.odb``, ``6_5_masters.odb``, ``6_6_repeaters.odb``,
``6_final.odb``, its DEF and netlist, and build/views/: the LEF, the six Liberty views, the netlist and
both SDC files. All are equal byte for byte. The SPEF files (``6_0_clock``, ``6_3_clock``, ``6_final`` and
the views') differ in their ``*DATE`` line alone, and both GDS files (``6_final.gds`` and the views')
in the dates of their library and structure records alone, compared record by record with those dates
left out. The LEF and Liberty views equal the committed ones under views/. The top of this build is
therefore top run 41 again, and the figures of runs/21_make_signoff_top_run_41.rst and the integration
notes hold for it; runs/signoff.csv was written again by both sign-off runs (equal to the committed file, which the clone's ``git status`` shows unchanged).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - run
     - build and commit
     - verdict
   * - ``signoff run signoff/vtx_tile.toml --release -j 3``
     - this build, in its clone (b93a706), 05:14 to 05:56 beside the top's flow
     - SIGNOFF PASS vtx_tile, 30 passed (``faults`` 4 of 4, ``record`` passed)
   * - ``signoff run signoff/vtx_top.toml --release -j 4``
     - the previous clean build (top run 41, equal to this one as above), its clone moved to b93a706,
       02:13 to 04:43
     - SIGNOFF FAIL vtx_top, 31 passed, failed: faults
   * - ``signoff run signoff/vtx_top.toml --release -j 6``
     - the same build, its clone moved to f0176c6, 04:44 to 07:50 beside this build's phases 2 to 4
     - SIGNOFF PASS vtx_top, 32 passed (``faults`` 4 of 4 in 7,652 s, ``record`` 15 of 15)

The first release run of the top failed again on ``scan_top_cut``, and this time the cause was the
project's: the fault's command called ``tests/own/scan_shift.sh`` without ``SCAN_TIMEOUT``, so the clean
flush ran under the script's default limit of 3600 s, while make gives it 7200 s (commit 80a8200). Beside
the top's flow the flush needed more than an hour, and the script stopped it::

    ERROR faults       3 of 4 items passed, 3743 s
            error scan_top_cut: the command fails without the fault: SCAN SHIFT FAIL; see .../faults/clean-2decdc50.log
    scan shift: simulation timed out, log build/own_checks/scan_top/sim.log

In the release run of runs/21 the same default had stood behind signoff's message ("bash had not finished
after 60 minutes"): the script's own limit and signoff's were then both an hour. Commit f0176c6 gives the
command ``SCAN_TIMEOUT=7200``, as make does, and sets ``patience = 3``, so that signoff's limit for a fault's
command (three hours) lies above the script's. Every other check of that run passed, as in runs/21.

In the second release run of the top, the clean flush of ``scan_top_cut`` passed in 61 minutes (05:43 to
06:44), and the damaged one, with the scan input of one flop left open, failed in 66 minutes on the
entry's line::

    cut_scan: _51089_ (SDFHx1_ASAP7_75t_L) SI taken off _01021_ and left open
    SCAN: FAIL chain 65: scan_out[65] stays unknown for 1600 shifts, so the chain is cut or longer
    SCAN: FAIL the chains hold 69240 flops and the netlist has 70009
    SCAN SHIFT FAIL

The top's release runs judged the previous clean build, not this one, so that they could start at 02:13
instead of after this build's last phase; the files they read are equal byte for byte to this build's, as
listed above, apart from the dates in the SPEF and GDS.

CI
--

``.ci/run`` in a fresh clone of commit f0176c6 with an empty HOME (``env -i PATH=... HOME=<empty folder>
FLOW_HOME=/opt/orfs/flow``), at a lower priority (nice 10) beside this build's last phases: ``6 passed, 0
failed`` in 14.6 minutes. An earlier CI run on commit 4a05fb8 beside the top's flow gave the same in 16.6
minutes.

What went unchecked
-------------------

* The top's release runs judged the previous clean build, whose files equal this build's; no release run
  of the top read this build's folder.
* The release-only fault ``scan_top_cut`` ran under the command of commit f0176c6, which this build's
  commit (b93a706) does not have; ``make signoff`` does not plant faults, so its verdicts do not depend on
  it.
* Both builds ran at 8 threads; another thread count gives other databases. The branch of the partial
  reroute that handles DRT-1231 was not taken in either build.
* The figures of the top rest on typical-only SRAM views and are estimates, as in runs/21.
