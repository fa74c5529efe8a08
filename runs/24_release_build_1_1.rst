Release build 1.1: make signoff at one commit, release 1.0 and ECO 1
====================================================================

``make signoff`` was run at commit 6a368d8 in a fresh clone (/var/cache/clean4) with an empty build
folder, at 8 threads, and the clone was not moved while it ran. It built release 1.0 from RTL (the tile and
the top), then ECO 1 on the top's final database, and ran the three sign-off runs (``vtx_tile``,
``vtx_top``, ``vtx_top_eco1``) and the own checks on both tops. It started at 19:09 and ended at
23:31 (4 hours 22 minutes; 5 hours 57 minutes for release 1.0 alone in runs/22, in phases and beside a release run), with::

    SIGNOFF PASS vtx_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, record
    SIGNOFF PASS vtx_top: 30 passed; not applicable: lock, frozen, antenna, record
    SIGNOFF PASS vtx_top_eco1: 30 passed; not applicable: lock, antenna, faults, record
    make signoff: every step passed

Commit 6a368d8 is the first at which ``make signoff`` runs its steps by their predecessors
(flow/signoff_steps.sh) instead of in phases. A first start at commit d0a4ace failed after one minute: its
step ``eco1-src`` also took the ECO's fan-in cones, which read the tile's abstract that only the top's flow
writes (``No such file or directory: 'build/vtx_top/tile/vtx_tile.lef'``). It was stopped, the cones moved
into the ECO's own step, and the build started again from an empty folder at 6a368d8.

Steps
-----

Each step starts once the steps that it follows have ended and the memory that it books fits in 44 GB.
Times are those of build/signoff_logs in the clone's build.

.. list-table::
   :header-rows: 1

   * - step (follows)
     - ran
     - result
   * - ``tile``
     - 19:09 to 20:01
     - the tile to its views; stage times ``9_route`` 1,327 s and ``9_1_eco`` 1,304 s, against 2,423 s and 2,074 s in runs/22, which ran beside a release run
   * - ``eco1-src``: copy, patches, ECO synthesis, four-state reset of the patched RTL
     - 19:09 to 19:11
     - pass: 2,093 samples, 0 unknown outputs
   * - ``reset-x``: four-state reset of release 1.0
     - 19:09 to 19:11
     - pass: 2,093 samples, 0 unknown outputs
   * - ``tile-area`` (tile)
     - 20:01
     - pass: utilization 56.91% (56.50% to 57.50%), SLVT share 0.48%
   * - ``signoff-tile`` (tile netlist)
     - 20:01 to 20:15
     - SIGNOFF PASS vtx_tile, 28 passed; setup +15.6 ps, hold +2.1 ps
   * - ``scan-tile`` (tile netlist)
     - 20:01 to 20:02
     - pass: 4,026 flops on 4 chains
   * - ``top`` (tile): the top to ``6_final``
     - 20:01 to 21:55
     - every stage equal to runs/22 (below)
   * - ``alignment`` (top)
     - 21:55
     - pass: unrouted tile nets 0, wire excess 1.912 um (at most 2.000)
   * - ``top-views`` (top): GDS, views, netlist
     - 21:55 to 22:02
     - equal to runs/22
   * - ``eco1`` (top, eco1-src): ``2_patch`` to ``5_final``, views, netlist
     - 21:55 to 22:27
     - ``2_patch`` 1,321 s, ``2_extract`` 15 s, ``3_repair`` 49 s, ``5_final`` 67 s; equal to ECO run 2 (below)
   * - ``signoff-top`` (top views, tile run)
     - 22:02 to 22:42
     - SIGNOFF PASS vtx_top, 30 passed; setup +39.4 ps, hold +9.0 ps, power 222.3 mW
   * - ``scan-top`` (top views)
     - 22:02 to 22:48
     - pass: 70,009 flops on 72 chains, 0 bits differing, 0 unknown
   * - ``signoff-eco1`` (eco1, tile run)
     - 22:27 to 23:05
     - SIGNOFF PASS vtx_top_eco1, 30 passed (``frozen`` 5 of 5, ``goals`` 6 of 6, ``rebuilt`` 7 of 7); setup +39.8 ps, hold +0.5 ps, power 222.4 mW
   * - ``eco1-scan-top`` (eco1)
     - 22:27 to 23:15
     - pass: 70,059 flops on 72 chains
   * - ``flat-timing`` (both tile and top runs)
     - 22:42 to 23:03
     - pass: setup +39.4 ps (SS), hold +18.8 / +4.9 ps (SS / FF) in both modes; skew across the array 38.5 ps (SS) and 32.5 ps (FF)
   * - ``view-compare`` (both runs)
     - 22:42 to 23:07
     - pass: the tile's views against flat timing within 4.8 ps (SS) and 4.1 ps (FF)
   * - ``top-view-compare`` (top run)
     - 22:48 to 22:49
     - pass: the top's views against the routed top within 2.7 ps (SS) and 1.6 ps (FF)
   * - ``eco1-alignment`` (eco1)
     - 22:49
     - pass: 1.912 um
   * - ``eco1-flat-timing`` (ECO and tile runs): flat timing, then the top view comparison
     - 23:05 to 23:31
     - pass: setup +39.8 ps (SS), hold +18.5 / +0.5 ps in both modes, skew 38.5 / 32.5 ps; views against the routed ECO top within 2.7 and 1.6 ps

The ``lock`` check is not applicable in all three runs: signoff looks for the locked limits beside the
repository (``there is no ../shared/lock, so nothing was compared``), and this clone lay elsewhere. The
limits under signoff/ at 6a368d8 are those of the development checkout, where ``signoff lock`` gives
``LOCK PASS`` (0 of 2 locked files missing or changed), and the release run below, from a clone beside the
lock, passed ``lock``. The ``record`` check is not applicable outside ``--release``; each run wrote its
figures to the clone's runs/signoff.csv.

Equal files
-----------

Each file was compared with the same file of an earlier build by its checksum (flow outputs byte for byte,
SPEF files without their ``*DATE`` line, GDS files record by record without the dates of their library and
structure records).

.. list-table::
   :header-rows: 1

   * - files of this build
     - compared with
     - result
   * - the tile: every database (``2_floorplan.odb`` to ``9_1_eco.odb``), ``1_synth.v``, ``9_route.spef``
       and views/ (GDS, LEF, DEF, netlist, SPEF, six Liberty views), the own checks' tile netlist
     - the release build of runs/22 (commit b93a706, release 1.0)
     - 23 of 23 equal
   * - the top: every database (``2_floorplan.odb`` to ``6_final.odb``), its netlists, DEF files, guide and
       SPEF files, ``6_final.gds``, build/views/ (GDS, LEF, netlist, SPEF, both SDC files, six Liberty
       views), the own checks' top netlist
     - the release build of runs/22
     - 41 of 41 equal
   * - ECO 1: ``1_synth.v``, ``cones.json``, ``2_patch.odb``, ``3_repair.odb``, ``5_final.odb`` with its DEF,
       netlist, SPEF and GDS, ``2_patch.spef``, build/views_eco1/ (GDS, LEF, netlist, SPEF, both SDC files,
       six Liberty views), the own checks' ECO netlist
     - ECO run 2 (runs/23, commit 40ef388, in the development build)
     - 23 of 23 equal

Release 1.0 therefore rebuilt as before, and the ECO's databases and views are those of ECO run 2, whose
figures (runs/23 and the README) hold for this build. The ``rebuilt`` check of each run found the committed
LEF and Liberty views (views/ and views/eco1/) equal to the rebuilt ones.

Release run
-----------

``signoff run signoff/vtx_top_eco1.toml --release -j 8 --out /var/cache/clean4-release-eco1`` ran from a
second clone of 6a368d8 at /work/clean4r, beside the locked limits, whose build/ was a link to this build's
folder, 23:08 to 23:48, beside this build's last steps::

    SIGNOFF PASS vtx_top_eco1: 32 passed; not applicable: antenna, faults

``lock`` passed (1 of 1), ``record`` passed 15 of 15 against the committed runs/signoff.csv, ``frozen`` 5
of 5 against this build's release 1.0 final database, and ``goals`` 6 of 6. The configuration lists no
``[[fault]]``, so ``faults`` is not applicable. The release runs of release 1.0's two levels (runs/22) read
the release build of runs/22, whose files equal this build's as above; they were not run again on this
build.

Each sign-off run of this build wrote its figures to the clone's runs/signoff.csv, and the clone's ``git
status`` showed the file unchanged, so the committed rows are this build's figures as well.

The comparisons above were made with tests/own/compare_builds.py, which fails on a file that differs, on a
file missing from the second build, on a pattern that matches nothing, and on a GDS file whose record
structure breaks (tried on a changed LEF, a missing pattern and a GDS file cut in half).

CI
--

``.ci/run`` in fresh clones with an empty HOME (``env -i PATH=... HOME=<empty folder>
FLOW_HOME=/opt/orfs/flow``), at a lower priority (nice 10) beside this build: ``10 passed, 0 failed`` on
commit d0a4ace in 12 minutes, and ``10 passed, 0 failed`` on 6a368d8 in 13.5 minutes. The tenth entry is
the scheduler's own test (tests/own/signoff_steps_test.sh).

What went unchecked
-------------------

* ``lock`` was not applicable inside this build's three runs, for the reason above.
* ``signoff run --release`` on ``vtx_tile`` and ``vtx_top`` was not run on this build; their release runs
  of runs/22 read files equal to this build's.
* Every stage ran at 8 threads; another thread count gives other databases.
* The figures of both tops rest on typical-only SRAM views and are estimates, as in runs/21 and runs/23.
* The weaknesses of release 1.1 listed in runs/23 stand: 0.5 ps of hold margin on the new counter's bit 0,
  no simulated count above 599, and the mutant draw with seed 7.
