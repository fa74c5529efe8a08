Top runs 26 to 28, on a new machine from an empty build
=======================================================

The build folder was empty at the start of these runs, so every level was rebuilt from RTL with the same
make targets that ``make signoff`` calls, one after the other. The tile came back identical to its signed-off
database: 29,174 cells after synthesis, 4,269.9 um2 of routed cells, and its whole sign-off run again gives
SIGNOFF PASS with 26 checks, setup +6.3 ps and hold +7.4 ps. Its own checks pass as before (hold buffers
5.27% of cell area, SLVT 0.37%, utilization 55.5%, four chains flushed). The top was then built from RTL at
commit 9727a9e (run 26). Runs 27 and 28 start again from run 26's detailed route, since only the ECO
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

RUN28
