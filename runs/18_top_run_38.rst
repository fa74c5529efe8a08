Top run 38: repeaters along the routed wire
===========================================

Top run 38 is top run 37 of the release build (runs/17_release_build.rst) with one more stage on its
routed database, ``6_6_repeaters`` (flow/top/eco_repeaters.tcl), and the final database, GDS and views
after it. It was built in the release build's folder, on tile run 36, with 8 threads. Every stage before
``6_6_repeaters`` is that of top run 37.

Tool lines
----------

Top run 37's sign-off run failed only the slew limit::

    fail slew/func/SS: 3 pins over; worst place3669/A 0.3305 ns (at most 0.32), eco_slew_buffer7450/A 0.3273 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst eco_slew_buffer7450/A 0.3228 ns (at most 0.32)
    fail slew/func/FF: 1 pins over; worst eco_slew_buffer7450/A 0.3222 ns (at most 0.32)

Diagnosis
---------

The timer on the routed database of run 37 (``6_5_masters`` with the SPEF that ``6_3_clock`` extracted
from the same wires) gives the same figures as sign-off, 330.54 ps at ``place3669/A``. Nine inputs are
within 40 ps of the limit at SS, each the only load of its net. The wires of these nets were read from the
database. Each joins a driver in one channel to a repeater in another with a tile between them, so the
router took them round the tile: along the horizontal channel on M2, down a vertical channel on M3 past the
tile, and back along the next horizontal channel on M2. For example ``net3753``, from ``place3753`` at
(158.9, 243.0) um to ``place3752`` at (148.7, 151.2) um, runs 29 um on M2, 88 um on M3 at x = 188 um
(between tile columns 1 and 2) and 34 um on M2: 151 um of wire, all on the two layers of the highest
resistance, for 92 um between the cells. The nine nets carry 149 to 182 um of wire. Three are driven by a
BUFx3, the others by a BUFx12f.

The ECO (``6_1_eco``) mends slew against 256 ps before it reroutes every net, and these nets met that
target on the routing before it. The stages after the reroute change threshold flavours only.

Fix
---

``6_6_repeaters`` runs after ``6_5_masters``. Each input over 280 ps at SS (40 ps under the limit) gets
BUFx12f repeaters at equal steps along the routed wire of its net, at most 80 um of wire apart. The points
come from the wire itself: its segments are joined into a graph and the path from the driver to the load is
cut into equal lengths. Only the changed nets lose their wires, so every other net keeps its routing, and
the detailed router then routes the new pieces (0 violations after 3 iterations, 1,011 s).

A first version put one repeater halfway between the two cells. That point lay over a tile, and the placer
put the repeater back beside one end, 3 um from its driver: ``eco_slew_buffer7450/A`` then read 311.6 ps,
down only from 327.3 ps. That version was not committed.

The stage shares the rerouting procedure of the ECO stages (``reroute_and_fill`` in flow/top/eco_steps.tcl,
which now takes an optional list of nets). The stage built with the shared procedure gave the same
database, byte for byte, as the version that was run first (MD5 18da7685...).

Result
------

15 repeaters on 9 nets::

    eco: 9 inputs on 9 nets over 280 ps
    eco: eco_repeater7537 at 188.721 161.937 on net3670 (167.7 um of wire from place3670/Y BUFx3_ASAP7_75t_SL to place3669/A)
    eco: eco_repeater7539 at 195.453 72.199 on net3516 (168.4 um of wire from place3516/Y BUFx12f_ASAP7_75t_SL to eco_slew_buffer7450/A)
    ...
    eco: eco_repeater7551 at 188.901 194.733 on net3741 (157.5 um of wire from place3741/Y BUFx12f_ASAP7_75t_L to eco_slew_buffer7426/A)

Slew at SS on the final parasitics, before (run 37) and after (run 38):

.. list-table::
   :header-rows: 1

   * - input
     - run 37 (ps)
     - run 38 (ps)
   * - ``place3669/A``
     - 330.5
     - 32.4
   * - ``eco_slew_buffer7450/A``
     - 327.3
     - 25.5
   * - ``place3752/A``
     - 324.4
     - 24.0
   * - ``place3761/A``
     - 313.2
     - 23.7
   * - ``eco_slew_buffer7428/A``
     - 310.6
     - 23.4
   * - ``_45913_/A``, ``_45921_/A``
     - 309.9, 309.8
     - 24.2, 25.1
   * - ``place3666/A``, ``eco_slew_buffer7426/A``
     - 291.6, 289.6
     - 28.0, 25.4
   * - worst input of the 15 repeaters
     - -
     - 236.8 (``eco_repeater7550/A``, the one repeater on ``net3667``, whose BUFx3 drives 74 um of wire)
   * - worst of the design
     - 330.5 (``place3669/A``)
     - 278.7 (``eco_slew_buffer7445/A``, untouched, 279.2 in run 37)

The nets that kept their wires moved by at most 4.5 ps (``_28270_/A`` 276.8 to 272.3 ps), through the
coupling to the new wires beside them.

Sign-off run of run 38 (``signoff run signoff/vtx_top.toml --record -j 7``, 41 minutes)::

    SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, antenna, record
    figures: ... cell_area_um2=4692.5 ... power_mw=222.38 period_ns=0.94118 setup_slack_ns=0.043171 hold_slack_ns=0.009002

.. list-table::
   :header-rows: 1

   * - figure
     - top run 37
     - top run 38
   * - sign-off
     - FAIL, 30 passed (slew)
     - PASS, 31 passed
   * - worst slew SS / TT / FF
     - 330.5 / 322.8 / 322.2 ps
     - 278.7 / 273.2 / 272.1 ps
   * - setup at SS, hold at FF
     - +43.4 ps, +9.0 ps
     - +43.2 ps, +9.0 ps
   * - port skew SS / TT / FF
     - 8.6 / 13.4 / 23.8 ps
     - 8.6 / 13.4 / 23.8 ps
   * - clock slew at TT
     - 48.3 ps
     - 48.3 ps
   * - IR drop VDD / VSS
     - 2.02% / 2.12%
     - 2.02% / 2.12%
   * - cell area
     - 4,688.6 um2
     - 4,692.5 um2
   * - power at TT
     - 222.4 mW
     - 222.4 mW

The top's LEF is unchanged. Its Liberty views changed in the area and in delay and check values by up to
16.2 ps; they are committed under views/ (commit 788d572), and the sign-off run's rebuilt check passed on
them.

Release run
-----------

``signoff run signoff/vtx_top.toml --release -j 8 --out build/signoff_release/vtx_top`` on run 38, at
commit 788d572 with runs/signoff.csv as the sign-off run above wrote it (134 minutes, of which the planted
faults took 101, two scan flushes of the top among them)::

    PASS  faults       4 of 4 items passed, 6069 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vtx_top: 32 passed; not applicable: frozen, antenna

Both levels have now passed ``--release``: the tile as tile run 35 (commit 1167033), identical byte for
byte to tile run 36, on which run 38 is built.

Own checks
----------

Started by hand on run 38's database and its sign-off outputs, with the commands and variables of the
``make`` targets::

    PASS unrouted_tile_nets 0 0
    PASS wire_excess 1.912 2.000                       (alignment)
    SCAN SHIFT PASS                                    (top, 50 minutes)
    scan shift: vtx_top, 72 chains, every one of 70009 flops on exactly one chain
    PASS flat_setup_SS_func 43.2 0         PASS flat_hold_SS_func 19.0 0
    PASS flat_setup_SS_shift 6277.9 0      PASS flat_hold_SS_shift 19.0 0
    PASS flat_setup_FF_func 225.3 0        PASS flat_hold_FF_func 4.9 0
    PASS flat_setup_FF_shift 6613.2 0      PASS flat_hold_FF_shift 4.9 0
    PASS array_skew_SS 38.5 100            PASS array_skew_FF 32.8 100
    PASS tile_pin_skew_SS 8.7 50           PASS tile_inside_skew_SS 29.8 50
    PASS tile_pin_skew_FF 8.6 50           PASS tile_inside_skew_FF 24.3 50
    FAIL view_difference_SS_func 37.2 10   FAIL view_difference_FF_func 26.1 10
    FAIL view_difference_top_SS_func 125.7 10
    FAIL view_difference_top_FF_func 65.1 10           (these four before the views for hold, below)

The worst hold hop between neighbouring tiles at FF is 141.9 ps, as in run 37. The tile clock pins arrive
at 518.2 to 527.0 ps at SS and 324.0 to 332.6 ps at FF. The four-state reset simulation and the tile's
area checks read the RTL and the tile, which did not change, and were not run again; their results of the
release build stand. The shortest clock-to-output times of the routed top for hold, measured again on run
38 (top netlist and sign-off parasitics, tiles as views, propagated clocks), are unchanged: ``cand_*``
628.8 / 368.0 ps and ``s_axi_*`` 654.5 / 372.8 ps at SS / FF.

The view comparisons, traced
----------------------------

Both comparisons were traced further on run 38, path by path, in OpenSTA (the comparison's own sessions
with ``report_checks -format full_clock_expanded`` through the worst ports).

Tile views, setup, 37.2 ps at ``bus_a_data_in`` of tile (0,0). The path starts at the top's register
``bus_a_data[0]`` and crosses 90 um of channel from a BUFx16f. The tile's first cell (``hold3826``, a
BUFx2) sees a transition of 177.9 ps and takes 67.6 ps. The view's check values are scalars written with
an ideal edge at every input, since the views are written from an SDC without a driving cell (a driving
cell on the clock port adds about 25 ps to every arc). The input's own transition is the difference.

Tile views, hold, 31.1 ps at ``chain_sum1_in`` of tile (1,0), from tile (1,1). Flat timing has the data
at the receiving tile's pin at 764.7 ps, the view at 784.4 ps: 19.7 ps of the difference is the launch,
since ``write_timing_model`` writes each output's arc from its longest path and the other tile's output
is timed for hold with it too. The remaining 11.6 ps sits in the hold value of the receiving input, and
was not traced further.

What-if, not in the flow: the tile's slow view written with each input's setup and hold as a table over the
input's own transition (5 to 400 ps, from the tile's slack at each transition). Against the same flat
table, the worst setup difference at SS went from +37.2 ps (view optimistic) to -15.2 ps (view
pessimistic), the bus inputs from up to +37.2 ps to -9.5 to -11.6 ps, and the worst hold difference from
31.1 to 34.6 ps. It changes the tile's views, on which the top is
placed and timed, so it needs a new top run and was left for one.

Top views, hold at the outputs, up to 125.7 ps at SS (``s_axi_arready``). A second arc on each clocked
output, the first moved earlier by the difference between the longest and shortest path (up to 63.6 ps
at FF), was written into a copy of the fast view. The comparison did not change: OpenSTA reads both
groups but keeps one arc between two pins (``report_edges`` shows one, at the first arc's delay). That
version was not committed.

Views for hold
--------------

OpenSTA does take a second library for the early paths (``read_liberty -min``): with the fast view and a
copy whose arcs were moved earlier, ``report_edges`` gave the arc 408.1 ps early and 471.7 ps late. Each
level's Liberty session now writes, beside the view of its corner, ``NAME_CORNER_min.lib``: the same view
under the library name ``NAME_CORNER_min``, with each clock-to-output arc moved earlier by the difference
between the output's longest and shortest path (``write_min_view`` in flow/common/timing_view.tcl; commit
c5a9d4e). The views themselves came out the same, byte for byte, so the top's build did not change. The
moves::

    tile: 110 clock-to-output arcs moved earlier, by up to 21.1 ps (SS), 13.7 ps (TT), 10.0 ps (FF)
    top:  137 clock-to-output arcs moved earlier, by up to 131.9 ps (SS), 88.3 ps (TT), 63.6 ps (FF)

The view comparisons read the view for hold beside each view, and stop if it is missing::

    view compare: /var/cache/vc/tileviews/vtx_tile_slow_min.lib not found
    OWN CHECK FAIL

Results on run 38 (the top's comparison whole; the tile's view sessions against the flat tables of the run
above, which do not read the views)::

    PASS view_difference_top_SS_func 9.8 10    (hold 9.0 ps, 125.7 ps before)
    PASS view_difference_top_FF_func 5.5 10    (hold 5.2 ps, 65.1 ps before)
    FAIL view_difference_SS_func 37.2 10       (hold from -23.2 to +16.3 ps, up to 31.1 ps before)
    FAIL view_difference_FF_func 26.1 10       (hold from -15.7 to +8.8 ps)

The committed views under views/ now include the six views for hold, and the rebuilt check passed on both
levels with them (``signoff run ... --only rebuilt``, 7 files of the tile and 7 of the top). The top's
comparison passes, and its row left signoff/pending. The tile's stays, bound by setup at the inputs.

What went unchecked
-------------------

- The layout picture runs/img/vtx_top_route.png is now drawn from run 38's final DEF by flow/top/image.py
  (klayout, started by hand with the arguments of ``make top-image``).

- Run 38 was built in the release build's folder by ``make`` up to the views, and its sign-off run and own
  checks were started by hand, since ``make`` would rebuild the ECO stages from ``6_0_clock`` on: their
  shared procedure changed in text. That the change leaves them as they were is shown for
  ``6_6_repeaters`` only (same database); for ``6_1_eco`` and ``6_2_markers``, which call the procedure
  without a list, it rests on reading.
- ``make signoff`` from an empty build at this commit was not run. It takes about five hours.
