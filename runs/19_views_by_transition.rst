Views indexed by transition
===========================

The tile's Liberty views disagreed with flat timing by up to 37.2 ps (setup at SS) on top run 38, against
the comparison's own limit of 10 ps. Two causes were found and fixed in flow/common/timing_view.tcl, and
one fault of the comparison itself in tests/own/view_compare.tcl. The figures below were measured on top
run 38 with tile run 36 (the release build's databases), with the new views written from the same
databases, so only the views differ.

Tool lines
----------

The view comparison of run 38, tile views against flat timing (runs/18_top_run_38.rst)::

    worst setup difference at SS: 37.2 ps at tiles.g_column[0].g_row[0].tile bus_a_data_in
    worst hold difference at SS: -23.2 ps at tiles.g_column[0].g_row[0].tile bus_frame_in
    FAIL view_difference_SS_func 37.2 10
    worst setup difference at FF: 26.1 ps at tiles.g_column[0].g_row[0].tile bus_a_data_in
    FAIL view_difference_FF_func 26.1 10

Diagnosis
---------

One chain hop, ``chain_sum1_out[4]`` of tile (1,1) into tile (0,1), was reported in both analyses with its
clock paths expanded and compared stage by stage. Setup read 289.4 ps through the views and 301.9 ps flat.

* **Output load.** At the tile's own level, with nominal delays and an ideal clock edge, the output rises
  590.3 ps after the clock with the SDC's 4 fF on the port. The view's ``cell_rise`` table gives 595.4 ps
  at its smallest load, 1.44 fF. ``write_timing_model`` counts the SDC's output load under every load of
  the table, so each clock-to-output arc was 14 ps too long behind a BUFx2 at SS (4 fF at 3.5 ps/fF).
  The port driver had been taken out of the views' SDC for the same reason before.
* **Clock transition.** The first clock buffer of the tile (``delaybuf_13_clk``, BUFx12) takes 19.4 ps
  from an ideal edge and 30.4 ps from a 37.7 ps edge. The tiles' clock pins see 37 to 57 ps at SS in the
  top. ``write_timing_model`` honours a transition set on the clock port: written at 0, 40 and 80 ps,
  every clock-to-output arc and every check moved by the same amount (+12.0 and +20.4 ps for the arc,
  -12.0 and -20.4 ps for the setup check of ``chain_sum1_in[4]``). The views had been written at an
  ideal edge, so both were off by 11 to 15 ps, in opposite directions at the two ends of a hop.
* **Data transition.** The checks were single values for an ideal data edge, while the tiles' inputs see
  up to 178 ps in the top. This was the cause found in runs/18_top_run_38.rst; a view with checks
  indexed by the input's transition alone had come within 15.2 ps.

Fix
---

The views' SDC now also leaves out the output load (``read_sdc_for_view``). Each view is written once for
each clock transition (0, 25, 50, 100 and 200 ps) and the five models are joined (``write_view``):

* clock-to-output delay and transition become tables over the clock pin's transition and the load,
* each setup and hold check becomes a table over the clock pin's transition and the data pin's transition
  (0, 25, 50, 100, 200 and 400 ps). Its data part is the change of the input's worst slack with its
  transition, from an ideal clock edge, and the input's own variation is added as before,
* the clock tree paths keep their ideal-edge values, which the top's tree reads, and every other line
  must be equal in the five models.

The view for hold (``NAME_min.lib``) moves every row of the new clock-to-output tables. Writing a tile
view takes 90 s a corner, the top's 150 s.

Result
------

Tile views against flat timing, on top run 38 (``tests/own/view_compare.tcl``, the flat tables of the
earlier comparison):

.. list-table::
   :header-rows: 1

   * - figure
     - views of tile run 36
     - views indexed by transition
   * - setup difference at SS
     - 37.2 ps (``bus_a_data_in``)
     - 4.8 ps (``bus_b_kind_in``)
   * - hold difference at SS
     - -23.2 ps (``bus_frame_in``)
     - 4.0 ps (``bus_b_data_in``)
   * - setup difference at FF
     - 26.1 ps
     - 3.7 ps
   * - hold difference at FF
     - -15.7 ps
     - 1.9 ps
   * - chain hops, setup and hold at SS
     - -12.4 ps, +16.3 ps
     - +2.8 ps, +2.8 ps

The top's own views were written the same way from run 38's database. Their comparison with the routed top
then failed at 11.1 ps (SS), where it had passed at 9.8 ps. Every output of the AXI4-Lite clock was 11 ps
late through the view. The clock port's driver was the cause, not the view: in the view session it drove
10.2 fF at 46.0 ps, in the routed top 6.2 fF at 32.4 ps. OpenSTA counts an input port's SDC load (4 fF)
only where the port's net has no parasitics. The routed top's SPEF covers its nets, the wrapper around the
view has none. The comparison now times the view without the input ports' SDC loads, and the view came
within 2.7 ps (SS) and 1.5 ps (FF). Timed the same way, the views that run 38 committed come within
3.1 ps (SS) and 2.5 ps (FF), so most of their 9.8 ps had been this fault of the comparison.

Top run 39
----------

The top is built on the tile's views, so the top was rebuilt from RTL on the new tile views (commit
fd8ef07's flow, ``make top-gds views`` at 8 threads, 2 hours 11 minutes) and its views were committed. Its
``6_6_repeaters`` found 14 inputs over 280 ps (9 in run 38) and placed 19 repeaters. Its whole sign-off run
and its own checks were run on it, in a build folder of its own, with the tile's sign-off outputs of the
same tile run 36.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 38
     - top run 39
   * - tile views against flat timing, SS
     - 37.2 ps setup, 23.2 ps hold (FAIL)
     - 4.7 ps setup, 4.0 ps hold (PASS)
   * - tile views against flat timing, FF
     - 26.1 ps setup, 15.7 ps hold (FAIL)
     - 3.6 ps setup, 3.6 ps hold (PASS)
   * - top views against the routed top, SS and FF
     - 9.8 ps, 5.5 ps
     - 2.7 ps, 1.6 ps
   * - flat setup SS, hold SS, hold FF (func)
     - +43.2, +19.0, +4.9 ps
     - +37.3, +15.6, +4.9 ps
   * - skew across the array, SS and FF
     - 38.5 ps, 32.8 ps
     - 38.6 ps (tile pins 8.8, inside 29.8), 32.5 ps (8.2, 24.3)
   * - worst neighbour hop, hold at FF
     - 141.9 ps
     - 141.8 ps
   * - pin alignment
     - 1.912 um
     - 1.912 um

Sign-off of run 39. The first whole run (``signoff run signoff/vtx_top.toml --record -j 8``, 71 minutes
on a loaded machine) failed one check::

    fail vtx_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL vtx_top (not signed off): 30 passed; failed: levels

Run 39's build folder held the tile's databases and views but no sign-off run of the tile, which the
check ``levels`` reads, and without which the top's power and IR drop leave the tiles out (37.7 mW, and
1.94% / 2.08% drop). The tile's run was made in that folder at commit 82f181b (SIGNOFF PASS, 29 passed,
the figures of tile run 36). A second whole run of the top, started beside it, read the folder before the
tile's run had ended and failed ``levels`` again (30 passed); ``--only levels`` afterwards passed. The
figures of both runs: setup +37.3 ps at SS, hold +8.9 ps at FF, worst slew 272.9 ps at SS, port skew
21.9 / 15.1 / 13.6 ps at SS / TT / FF, clock slew 47.9 ps, DRC, LVS, routing, mutants and faults pass.
The third whole run, with the tile's run in place, counts each tile with its 11.54 mW and reads IR drop
2.02% (VDD) and 2.12% (VSS), as run 38 did. It had passed 27 checks and failed none, ``levels`` among those not
yet run, when this record was written; ``drc`` and ``faults``, which passed in both earlier runs, were
still running.

The scan flush of run 39's top was started beside these runs and stopped at its 60-minute limit
(``scan shift: simulation timed out``) with the machine at a load of about 31 on 15 cores; it was started
again beside the third sign-off run. It timed out again. Its log ends with every chain compared (``SCAN:
70009 flops on 72 chains, 70009 flops in the netlist``, 0 bits differ, ``$finish`` reached), but a time-out
is a failure, and the check has to be run again on an idle machine.

What went unchecked
-------------------

The fast view of top run 39 gives ``clk`` a minimum clock tree path of 311.1 ps and a maximum of 175.9 ps,
written so by ``write_timing_model`` itself (the models of every clock transition agree, and the writer
of run 38 gives the same on this database). ``report_clock_latency`` on the same session reads 295.6 to
362.8 ps at the top's registers, and the slow and typical views are ordered as expected. The cause is not
found. OpenSTA times no path with these arcs, but a clock tree builder at the level above can read them
as the block's insertion delay, so the integration notes flag them.

Top run 39 was built with ``optimize_mirroring`` and without the fallback for DRT-1231
(runs/20_clean_make_signoff.rst), so the flow at a later commit does not rebuild it.
