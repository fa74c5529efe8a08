Top runs 26 to 29, on a new machine from an empty build
=======================================================

The build folder was empty at the start of these runs, so every level was rebuilt from RTL with the same
make targets that ``make signoff`` calls, one after the other. The tile came back identical to its signed-off
database: 29,174 cells after synthesis, 4,269.9 um2 of routed cells, and its whole sign-off run again gives
SIGNOFF PASS with 26 checks, setup +6.3 ps and hold +7.4 ps. Its own checks pass as before (hold buffers
5.27% of cell area, SLVT 0.37%, utilization 55.5%, four chains flushed). The top was then built from RTL at
commit 9727a9e (run 26). Runs 27 to 29 start again from run 26's detailed route, since only the ECO
scripts changed.

Run 26
------

Global route gave setup -4.1 ps and hold -14.8 ps with no overflow and an estimated slew of 316.6 ps, as
run 25 had. Detailed route took 1,877 s and stopped at one marker from its 17th iteration on::

    violation type: Metal Spacing
        srcs: net:net4348 net:VSS
        bbox = (124.8840, 28.0490) - (124.9020, 28.0630) on Layer M3

The VSS shape is the M3 pad of a grid via stack from M7 down to the row rail, and the signal wire reaches
the SE pin of a flop right under it. The ECO reroutes every net, and its route ended clean, but a stage for
such markers is now in the flow (``flow/top/eco_markers.tcl``): it moves the flop beside a marker by
0.54 um and reroutes. A copy of it run on run 26's detailed route moved that flop and ended with 0
violations. Whether the reroute alone would also have cleared the marker was not tried.

The ECO stage resized 19 slew drivers, inserted 14 hold buffers and rerouted clean in 2,156 s. The whole
sign-off run then gives SIGNOFF FAIL with 24 checks passing. IR drop passes (1.77% on VDD at tile (3,3),
2.24% on VSS at the stub SRAM), DRC passes with the stub SRAM's narrower M6 straps (no M6.W.2 marker), and
so do LVS, equivalence, crossings, the bench, gate-level simulation, coverage, mutants and the levels check.
The routing and drc rows of ``signoff/pending`` were stale and are removed. What failed:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - check
     - figure
     - cause
   * - clocks
     - port skew 81.3 ps at SS against 47.1 ps, on all 102 link row registers
     - The link row's branch leaves the H-tree at ``clock_north_tap`` and crosses the array to
       ``clock_north_root``. The tree builder balanced it to +21 ps on estimated wires. Routed, its two
       long wires took 95 ps and 72 ps, and the row came 80 ps after the mean register arrival.
   * - slack
     - hold -3.1 ps at FF on 3 link inputs (``link_inner_data[6]``)
     - the same late clock at the link row
   * - electrical
     - slew 0.351 ns at ``_45902_/A``, SS
     - ``place3813`` drives one load 117 um away. The ECO made it a BUFx12f, which met the limit on the
       routed parasitics, and the reroute then gave the net 45% more resistance (3,737 to 5,427 ohm).

The scan flush of run 26's netlist passes: all 72 chains shift clean, and every one of the 70,009 flops
lies on exactly one chain. Channel widths (8.208 and 8.016 um) and pin alignment pass: all 1,272
tile-to-tile nets are straight, the worst 2.000 um longer than its channel, at the limit.

Run 27
------

A new stage (``flow/top/eco_clock.tcl``) extracts the routed top, walks the link row's branch and moves
its buffers to the faster threshold flavour, which has the same layout, until the row lies within 15 ps
of the mean. The ECO now gives a load more than 40 um from its driver a BUFx12f halfway, and its hold
margin was briefly 20 ps, which inserted 4,070 buffers; the run was stopped and went on at 10 ps. After
its reroute the branch moved the row from 81.0 ps to 18.6 ps with 23 buffers in SLVT, but the final
report showed two new misses::

    assembler.inner.link_data[15]$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1427.03 1437.29  -10.26 (VIOLATED)
    eco_slew_buffer7666/A                 320.00  366.92  -46.92 (VIOLATED)

The ECO had repaired hold against the late clock, so the link inputs carried hold buffers that the
earlier clock then turned into a setup miss. A midpoint buffer still left 367 ps at its own input behind
the BUFx3 that drove the near half. The ECO had also read a SPEF written before the clock nets that share
a buffer's name were renamed, so 1,001 pins of the tree's delay chains had no parasitics (STA-1652).

Since both reroutes left the row 80 to 81 ps late, the offset belongs to the routed branch. Run 28
balances it before the ECO as well (``6_0_clock``), the ECO reads that stage's SPEF, and the driver of a
far load becomes a BUFx12f too.

Run 28
------

Run 28 balanced the row from 80.3 ps to 17.9 ps before the ECO. On those parasitics the ECO saw setup
+7.2 ps, hold -14.3 ps and a worst slew of 335 ps. It resized 34 drivers, put 35 buffers halfway along far
loads and inserted 252 hold buffers. Its reroute took 2,318 s and left one marker of the same kind as run
26's, at (194.004, 20.489) between ``net4574`` and a VSS via stack, so the marker stage moved the two
flops ``stub_fifo.entry_address[10][4]`` and ``[10][5]`` by 0.54 um and rerouted.

The marker stage's reroute took 2,465 s and ended with 0 violations. After it the link row was 18.0 ps
from the mean at SS without a further swap. A new stage (``flow/top/eco_slew.tcl``) then found two loads
of placement buffers at 326.7 and 326.0 ps, which the reroute had left, and moved their drivers
(``place3766``, ``place3772``) to SLVT, which keeps the layout: 315.2 and 314.6 ps. The final database
reads setup +6.6 ps and hold +8.5 ps on the flow's own extraction.

The whole sign-off run on run 28 gives SIGNOFF FAIL. Setup (+9.7 ps at SS over the registers; the run stopped before its figures were written), hold (+8.5 ps
at FF), slew,
IR drop (1.77% on VDD, 2.24% on VSS), equivalence, crossings, the bench, gate-level simulation and coverage
pass. Three checks fail::

    fail port_skew/func/TT/clk: 0.048202 ns (at most 0.047059), assembler.inner.link_data[29]$_DFF_P_/CLK
    fail port_skew/func/FF/clk: 0.067202 ns (at most 0.047059), 102 of 134 port registers over
    fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS
    fail rules/Min_Area/M2: 18334 in violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The LVS and routing failures come from 6_3_clock, which wrote its database after extracting it, and
extraction drops the router's patches. The run was stopped before its drc and mutants checks ended. Run
29 carries the masters chosen by the flavour stages back onto 6_2_markers, whose patches are intact
(``flow/top/eco_masters.tcl``), and writes the final database from there.


.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 28
     - run 29
   * - setup at SS (ps)
     - +7.6
     - +9.7 at the registers
     - +6.1 at ``scan_out[27]``, +9.7 at the registers
   * - hold at FF (ps)
     - -3.1
     - +8.5
     - +8.5
   * - max slew
     - 0.351 ns
     - met
     - met
   * - port skew, SS / TT / FF (ps)
     - 81.3 / 85.7 / 86.0
     - met / 48.2 / 67.2
     - met / 48.2 / 67.2
   * - IR drop, VDD / VSS
     - 1.77% / 2.24%
     - 1.77% / 2.24%
     - 1.77% / 2.24%
   * - LVS, routing markers
     - pass, 0
     - patches dropped
     - pass, 0
   * - DRC
     - pass
     - not finished
     - pass

The port skew now passes at SS but not at TT and FF. Every buffer of the link row's branch is in SLVT, and
the branch's share of wire delay is larger than the rest of the tree's, so the row lies 49 ps further from
the mean at FF than at SS. No flavour swap can move it further without a reroute. The next step is to
route the branch and the H-tree on M6 and M7 and balance the row with fewer delay buffers, so that the
routed delay follows the estimate at every corner.

Own checks of run 28
--------------------

The project's own checks on run 28, with the tile's sign-off outputs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS functional
     - setup -17.2 ps on ``scan_out[27]`` from ``accumulator.count[132]`` of tile (2,1), the only
       endpoint below 0; hold +18.6 ps
   * - flat timing, SS shift
     - setup +6,288 ps, hold +18.6 ps
   * - flat timing, FF functional
     - setup +111.1 ps, hold +1.8 ps
   * - skew across the array
     - 106.7 ps at SS (fail), 81.0 ps at FF. The tiles' clock pins lie between 527.0 and 573.2 ps,
       where the tree builder had placed them within 1.4 ps on estimated wires, and each tile spreads
       its registers by 60.5 ps.
   * - flat timing, FF shift
     - setup +6,598 ps, hold +1.8 ps
   * - channels and pin alignment
     - pass: 8.208 and 8.016 um, 1,272 nets straight, the worst 2.000 um over its channel

The ``scan_out[27]`` path only matters in shift mode, where it has 6.3 ns to spare, but the functional
SDC still times it against the output budget. The sign-off run, which times the tile by its Liberty model,
gives the same port a positive slack; the cause of the difference was not traced in this session.

Run 29
------

Run 29 is run 28's database with the final stage written from 6_5_masters. Its whole sign-off run gives
SIGNOFF OPEN (not signed off) with 28 checks passing and clocks open under its pending row. DRC, LVS
and the routing rules pass, and every other figure is run 28's (table above).
The worst setup endpoint is the output ``scan_out[27]`` at +6.1 ps, the path that flat timing finds
17.2 ps short. Cell area is 4,710.2 um2 and the routed wire 283,920 um::

    SIGNOFF OPEN vtx_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna,
      rebuilt, faults, record

The top's scan flush of run 28's final netlist, whose cells run 29 shares, ran while a sign-off run used
eight cores and timed out after 3,600 s. Started again on run 29's netlist with a limit of 5,400 s once the sign-off run had ended, it
passed: all 72 chains shift clean and every one of the 70,009 flops lies on exactly one chain.
