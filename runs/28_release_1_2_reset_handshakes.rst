Release 1.2: handshakes closed during s_axi_aresetn, and the top routed again from RTL
======================================================================================

Releases 1.0 and 1.1 broke the AMBA AXI reset rule at the register interface. With ``bready`` and
``rready`` low, ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high on the first two ``s_axi_aclk`` edges that
sampled ``s_axi_aresetn`` low, and the readies stayed open there. Every output of the register file
followed the synchronized reset, which reaches the registers two edges after the pin. A request presented
on those edges was taken while the pin was low, and its response was cleared on the next edge.

Fix
---

The pin itself now gates the three readies and the two response valids in ``vtx_top_registers``
(commit 1804fbc). The response flops keep their names apart from the outputs
(``write_response_valid``, ``read_response_valid``) and, like every other register of the domain, still take
the synchronized reset. The internal accept terms use the gated readies, so nothing is taken while the pin
is low. The release is unchanged: the first handshake is taken on the third edge after the pin rises.

The pin-to-output paths are combinational. ``set_max_delay`` on a port-to-port path counts the input and
the output delay, so a bound of one register period left -180.3 ps for the gates at synthesis (sta, SS,
``s_axi_awready``). The bound is now one register period on top of the two 900 ps budgets, 3,682.353 ps,
and met by +1,618 ps on the synthesized top. Those paths have no hold check, since the pin's rise cannot
change the outputs while the synchronized reset holds them low, which the bench checks on every release of
the pin.

The sign-off configuration names the two synchronizers' first stages as the only destinations of the
``synchroniser`` crossing, and lists the pin's other destinations (the handshake logic) as an ``other``
crossing with its reason. On the top's floorplan database, ``signoff run --only crossings`` passed 5 of 5:
both first stages verified as synchronizers, 209 destinations taken on the reason and printed as not
verified.

ECO 1 of release 1.1 is folded into the sources at the same time (commit 49dbde2), since the top is routed
again: its RTL and bench patches are applied to rtl/, model/, tb/ and tests/gen_cases.py, and the cases are
written again. make and CI no longer include the ECO, whose files stay in the tree and run at 7653773.

Tests
-----

Bench run ``axi_reset`` (commit f70ab77) crosses the reset four times with a write and a read of ``PEAK``
waiting at their responses, twice with a ``CTRL.CLEAR`` write and a read offered while the pin is low.
Every run also checks the five outputs on each edge that samples the pin low, on the first and second edges
after its release, and a quarter ``clk`` period after each move of the pin.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - first error lines
   * - before the mend (49dbde2)
     - ``axi_reset``, ``both_resets``, ``registers`` fail, 13 of 16 items
     - ``handshake output high on an edge that samples s_axi_aresetn low, ... bvalid 1 rvalid 1``;
       ``write to 04 taken while s_axi_aresetn is low``; ``read 5c: 00000002, expected 00000006``
   * - mended (1804fbc)
     - all twelve runs pass, 16 of 16 items
     -
   * - mended, but the readies open at the pin's release (a planted fault, not committed)
     - every run fails
     - ``handshake output high on the first edge that samples s_axi_aresetn high``

The four-state reset of the mended RTL passed (2,093 samples, 0 unknown outputs). The counter proofs read
the mended register file: ``make formal-counters`` proved the eight counters and reached its 32 covers
(35 s), and ``make formal-counters-fault`` failed at ``check_peaks_dropped.count_step`` as it must.

CI
--

``.ci/run`` at commit f70ab77, in a fresh clone beside the limits with an empty HOME, at nice 19 beside
the tile's layout run: ``10 passed, 0 failed`` in about 20 minutes. The tile's configuration now runs
coverage too.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all / control
   * - ``vtx_top``
     - 99.88%
     - 98.02%
     - 28 of 30, 19 of 20
   * - ``vtx_tile`` (measured in the top's bench)
     - 100%
     - 100%
     - 28 of 30, 19 of 20

Layout
------

The layout runs in a clone beside the limits (/work/rel) whose build folder started empty. ``make
tile-views`` at 8 threads, from commit 7653773 (the tile's inputs are the same at every later commit),
took 2 hours: ``9_route`` 3,197 s and ``9_1_eco`` 2,983 s, against 1,327 s and 1,304 s in runs/24. This
machine is slower, and CI ran beside the route at a low priority. The tile's LEF and its six Liberty views
equal the committed views of tile run 36 byte for byte, and its own checks match tile run 36: 32,826
cells, 4,301.3 um2, hold buffers 4.78%, SLVT 0.48%, utilization 56.91%, 4,026 flops on 4 chains. ``make
signoff-tile`` at commit f49c505 gave::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record

with ``lock`` passing, setup +15.6 ps and hold +2.1 ps as in tile run 36. Its power is 11.562 mW, against
11.540 mW, because the bench's workload case was written again when ECO 1's bench was folded in.

Top run 42 was the top of release 1.2 from RTL, at commit f49c505 with its stages at 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - ``1_synth``
     - 75
     - 29,141 cells, 4,564.7 um2 (release 1.1's ECO synthesis: 29,110)
   * - ``3_1_global_place`` to ``4_2_cts_repair``
     - 415, 31, 386, 101
     - link row and core registers balanced at 598.6 to 622.5 ps
   * - ``5_groute``
     - 243
     - setup +25.3 ps, hold +10.0 ps
   * - ``6_route``
     - 2,624
     - 1 router violation left
   * - ``6_0_clock``, ``6_1_eco``
     - 127, 2,416
     - before the ECO's repair setup +53.9 ps, hold -32.7 ps, worst slew 388.1 ps at ``place3512/A``; hold
       repair left -2.5 ps at ``assembler.inner.data[11]$_DFF_P_/SE`` (84 buffers); 0 router violations
   * - ``6_2_markers`` to ``6_5_masters``
     - 3, 117, 30, 4
     - 0 markers; after ``6_4_slew`` four slew misses at SS, the worst 379.2 ps at ``clock_channel_root_0/A``
   * - ``6_6_repeaters``
     - stopped
     - ``Error: eco_repeaters.tcl, 56 slew miss at clock_channel_root_0/A on far_delay_0_net, a protected net``

The repeater stage mends slew on signal nets only, and stops on a clock net by design. The far tiles'
branch feeds the register trees of the three row channels, whose roots stand at their registers' centres
(y = 149.6, 245.2 and 340.5 um). The delay cells that balance the branch were each placed beside the first
load of the net that they split, and the order of the loads put the last of them, a BUFx4 (``far_delay_0``),
next to the northern root. It drove the other two roots over 95 and 190 um of clock wire::

    clock_channel_root_0  BUFx12f   211.14 149.58   in far_delay_0_net
    clock_channel_root_1  BUFx12f   180.58 245.16   in far_delay_0_net
    clock_channel_root_2  BUFx12f   186.79 340.47   in far_delay_0_net
    far_delay_0           BUFx4     187.60 341.01   in far_delay_1_net

Fix
~~~

Commit c6fb859 changes the balancing procedure of flow/top/cts.tcl. A delay buffer for one load is placed as
before, next to that load. A buffer for several loads drives their branch, so it is a BUFx12f at the centre of
its loads. The strip's, the link row's and ``axi_clk``'s branches have one load at the head, and their buffers
are placed as before. The far branch now takes 13 delay buffers instead of 9 to meet the tile flops, and its
channel registers see the clock at 613.2 ps (target 604.6 ps). On the routed wires of ``6_0_clock``, the far
roots' inputs see 151.6, 71.2 and 145.2 ps at SS, against 379.2 ps in top run 42.

Top run 43
~~~~~~~~~~

Top run 43 starts from run 42's ``3_place.odb`` (the stages before the tree have the same inputs) at
commit c6fb859, with 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - ``4_1_cts``, ``4_2_cts_repair``
     - 373, 120
     - registers 598.7 ps (12 delay buffers), link row 622.5 ps (11), channel registers 613.2 ps (13), tile
       flops 604.6 ps
   * - ``5_groute``
     - 237
     - setup +24.8 ps, hold +10.0 ps
   * - ``6_route``
     - 3,161
     - 1 router violation left
   * - ``6_0_clock``, ``6_1_eco``
     - 128, 2,801
     - before the ECO's repair setup +56.6 ps, hold -16.6 ps at ``assembler.inner.data[11]$_DFF_P_/SI``;
       hold repair reached +10.0 ps with 61 buffers; 0 router violations
   * - ``6_2_markers`` to ``6_5_masters``
     - 3, 110, 35, 6
     - 0 markers; four slew misses at SS over the stage's 310 ps, the worst 323.6 ps at ``_29153_/A``, none
       on a clock net
   * - ``6_6_repeaters``
     - 1,488
     - 14 repeaters on the 7 signal nets over 280 ps at SS; 0 router violations
   * - ``6_final``
     - 76
     - setup +53.6 ps, hold +8.5 ps (flow timing, SS and FF loaded), worst slew 267.3 ps; the reset pin's
       bound to ``s_axi_wready`` met by +1,008.9 ps

``make top-gds views own-top-netlist`` then wrote the GDS, the netlist and the views. The LEF equals the
committed one, and the six Liberty views changed with the new timing and the reset pin's arcs to the five
handshake outputs (commit a26f5b3). The layout picture runs/img/vtx_top_route.png is drawn from this run's
final database by ``make top-image TOP_IMAGE=6_final``.

Sign-off
--------

``make signoff`` ran twice on this build, each time in a clone beside the limits and at the default 8
threads. Neither had a stage of the layout to redo: the tile and the top were up to date.

At commit a26f5b3 (06:10 to 08:19) both levels passed their sign-off runs, and every own check passed but
the comparison of the top's views with the routed top::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, antenna, record
    make signoff: failed: top-view-compare

Read through the top's views for hold (``*_min.lib``), hold at the five handshake outputs differed from the
routed top by up to 122.8 ps at SS (``s_axi_arready``) and 64.9 ps at FF (``s_axi_wready``); every other
port agreed within 3 ps. The view writer (``write_min_view`` in flow/common/timing_view.tcl) moves each
clock-to-output arc earlier by the difference between the output's longest and shortest path. It took one
path from each clock to each output with ``find_timing_paths -group_path_count 1`` and used it only when
exactly one came back. The new ``set_max_delay`` from ``s_axi_aresetn`` puts the pin's path to those five
outputs in a path group of its own, so two paths came back, and their arcs were left as written, at the
longest path. Commit bfed258 takes every path returned, skips those that start at a port (they are the
model's combinational arcs), and stops with an error on a clock-to-output arc that has no register path;
a slow view doctored so that the ``s_axi_wready`` arc names ``clk`` stopped it with that error. The top's
views were written again from top run 43's final database, one corner a session: the three hold views
changed at those ten arcs (137 arcs moved, by up to 139.9 ps at SS, 94.5 ps at TT and 70.0 ps at FF), and
the LEF, the three other Liberty views of the top and all seven views of the tile came out byte for byte
as committed. ``make own-top-view-compare`` on the first run's sign-off outputs then passed.

At commit d4dd9e2 (15:30 to 17:25), which adds that fix and the new hold views, every step passed::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, antenna, levels, record
    SIGNOFF PASS vtx_top: 31 passed; not applicable: frozen, antenna, record
    make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/vtx_tile.toml``
     - SIGNOFF PASS, 29 passed; setup +15.6 ps, hold +2.1 ps, 11.562 mW, lines and branches 100%, mutants 28 of 30 and 19 of 20
   * - ``signoff run signoff/vtx_top.toml``
     - SIGNOFF PASS, 31 passed (15:57 to 16:55, drc 3,174 s); setup +53.6 ps (SS), hold +8.5 ps (FF), 222.87 mW, IR drop 2.02% VDD and 2.12% VSS, port skew 21.9 ps, clock slew 47.6 ps, 0 router violations, lines 99.88%, branches 98.02%, mutants 29 of 30 and 19 of 20, gatesim 24 of 24
   * - ``make own-tile-area``
     - utilization 56.91%, hold buffers 4.78%, SLVT 0.48%
   * - ``make own-scan-tile``
     - 4,026 flops on 4 chains flushed
   * - ``make own-reset-x``
     - 2,093 samples, 0 unknown outputs
   * - ``make own-alignment``
     - channels 7.992 and 7.944 um, wire excess 1.912 um, 1,272 tile nets, 0 unrouted
   * - ``make own-scan-top``
     - 70,059 flops on 72 chains flushed
   * - ``make own-flat-timing``
     - function mode setup +53.6 ps (SS), hold +4.9 ps (FF); shift +3,726.6 and +4.9 ps; array skew 34.4 / 30.9 ps, tile pins 4.7 / 6.6 ps, inside a tile 29.8 / 24.3 ps (SS / FF)
   * - ``make own-view-compare``
     - tile views within 4.8 ps (SS) and 4.2 ps (FF) of flat timing
   * - ``make own-top-view-compare``
     - top views within 3.0 ps (SS) and 1.8 ps (FF) of the routed top

runs/signoff.csv holds the figures that both sign-off runs recorded. Against the committed file, the top's
figures are top run 43's (commit e0e65dd) and the tile's are unchanged.

The top's default mutant draw killed 29 of 30 here and 28 of 30 at a26f5b3, with the same RTL, bench and
sign-off configuration. Mutant 0 (``buffers.late`` stuck at 1 in the stub loading of the tile in row 2, column
0) counted as a survivor in the first run. In the second, the sign-off command marked it equivalent and drew
mutant 30 in its place, which the bench caught. The command ran a different ABC script for that mutant's proof
in each run (mutants/proofs/proof0.log.cmd: ``dprove`` at a26f5b3, a SAT check after latch correspondence at
d4dd9e2, each under 20 s of CPU), and both logs are empty, so which script decided what was not read further.

Release runs, each on a copy of this build: ``signoff run signoff/vtx_tile.toml --release -j 3`` at d4dd9e2
(16:17 to 17:01) gave SIGNOFF PASS, 30 passed, ``faults`` 4 of 4, ``record`` 15 of 15; ``signoff run
signoff/vtx_top.toml --release -j 4`` at e0e65dd, whose runs/signoff.csv holds this build's figures (16:55 to
20:08), gave SIGNOFF PASS, 32 passed, ``faults`` 4 of 4 in 5,448 s (the top's scan flush clean and with one
scan input cut), ``record`` 16 of 16.

What went unchecked
-------------------

- The build did not start empty at the commit of its ``make signoff``. It started empty at 7653773 (tile)
  and f49c505 (top), and make brought it up to each later commit by the content of the inputs.
- Top run 43 was built once. No second build compared its databases stage by stage, as runs/21 did for top
  run 41.
- The ``other`` crossing of ``s_axi_aresetn`` into the handshake logic is printed by the sign-off command
  as not verified; the bench checks its outcome.
- Only the default mutant draw ran on release 1.2's sources. The draws with seeds 7, 1, 2 and 3 of
  runs/26_mutant_draws.rst ran on release 1.1's.
- The power breakdown of the integration notes was run on release 1.2's sign-off outputs only for the
  totals by unit; its tables and recoveries are release 1.1's.
- The top's figures rest on typical-only SRAM views and are estimates.
