Clean make signoff at commit 5382247
====================================

``make signoff`` was run in a fresh clone of commit 5382247 with an empty build folder, at 8 threads, to
rebuild tile run 36 and top run 38 from RTL and sign both off in one run. The tile rebuilt byte for byte
and passed. The top (top run 40) did not: it diverged from run 38 after the clock tree, and its last ECO
stage stopped on a router error, so it had no final database, no views and no sign-off run.

Result
------

The run took 3 hours 5 minutes until every step had ended::

    == tile-views (12:34)
    == signoff-tile,top-gds+views+own-top-netlist (13:45)
    6_6_repeaters failed, log build/vtx_top/logs/6_6_repeaters.log
    == signoff-top,own-reset-x,own-scan-tile+own-scan-top,own-tile-area,own-alignment (15:26)
    == own-flat-timing,own-view-compare,own-top-view-compare (15:39)
    make signoff: failed: top-gds+views+own-top-netlist own-alignment signoff-top own-scan-tile+own-scan-top own-flat-timing own-view-compare own-top-view-compare

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile to views (71 minutes)
     - ``9_1_eco.odb``, the LEF and every Liberty view equal those of tile run 36 byte for byte
   * - tile sign-off
     - SIGNOFF PASS, 29 passed; setup +15.6 ps, hold +2.1 ps, the figures of tile run 36
   * - four-state reset, tile scan flush, tile area
     - pass (2,093 samples; 4 chains of 4,026 flops; utilization 56.91%)
   * - top to GDS and views
     - failed in ``6_6_repeaters`` (DRT-1231)
   * - top sign-off, top scan flush, alignment, flat timing, view comparisons
     - failed, since each needs the top's final database or its sign-off outputs

Diagnosis
---------

**The top's rebuild diverged at 4_2_cts_repair.** The top's databases were compared with those of the
release build, which built top run 37 from the same inputs. ``1_synth.v``, ``2_floorplan.odb``,
``3_place.odb`` and ``4_1_cts.odb`` are equal. ``4_cts.odb`` is not, although its inputs and its log are
the same. Its DEF differs in two lines, the orientation of two cells::

    <     - _44522_ OA21x2_ASAP7_75t_L + PLACED ( 103032 45630 ) S ;
    >     - _44522_ OA21x2_ASAP7_75t_L + PLACED ( 103032 45630 ) FS ;
    <     - hold7246 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 181278 437670 ) FS ;
    >     - hold7246 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 181278 437670 ) S ;

The stage was then run four times on the clean build's ``4_1_cts.odb``. With ``optimize_mirroring`` after
legalization it gave three different databases in four runs (the release build, the clean build, and
two runs, one of which equalled the release build's). Without it, three runs gave one database. Every
later stage starts from a different database, so the rebuilt top could not reach run 38's views, and the
sign-off run's check that the committed views equal a rebuild would have failed even with a clean ECO.

**The partial reroute stopped on DRT-1231.** On the diverged database ``6_6_repeaters`` found 10 inputs
over 280 ps (9 in run 38), placed 17 repeaters, and the detailed router stopped 6 minutes in::

    [ERROR DRT-1231] Pin column_adder.sat\[3\]\[5\]$_DFF_P_/SE does not have access point
    Error: eco_repeaters.tcl, 244 DRT-1231

The flop lies at (154.5, 56.4) um, 30 um from the nearest new repeater, on a scan enable net of 16 pins
that kept its wires. Only the changed nets had lost their wires, which the other ECO stages avoid for this
reason.

Fixes
-----

* The top's legalization (``legalize_top`` in flow/top/steps.tcl) no longer runs ``optimize_mirroring``
  (commit 1799c5f).
* A fallback for DRT-1231 was tried and taken out again. On this run's ``6_5_masters.odb``,
  ``reroute_and_fill`` caught the error, took the wires of every signal net and called
  ``detailed_route`` again in the same session. That route ended with 60 violations, 47 of them shorts
  between rerouted nets (``net3705`` against ``eco_repeater_net7545`` on M4, for example), and the count
  did not fall over its iterations::

      reroute: the partial reroute stopped on DRT-1231, so every signal net is routed again
      [INFO DRT-0199]   Number of violations = 60.
      [INFO DRT-0198] Complete detail routing.

  A stage that ends on such a database is worse than one that stops, so the partial reroute of
  ``6_6_repeaters`` stops on DRT-1231 as before (commits db3224b and e1fde5b). The next step is to route
  again in a new session from a database saved without wires, as the other ECO stages route every net
  from their first session.

The next clean ``make signoff`` builds a new top without the mirroring pass, and the top's views are
committed from that build.

What went unchecked
-------------------

Only ``4_2_cts_repair`` was run repeatedly. Whether the stages after it, global and detailed routing and
the ECO stages, give one database from one input is not yet shown.
