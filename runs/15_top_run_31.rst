Top run 31: the new outline and the clock tree at the routed wires
==================================================================

Top run 31 (scripts of commit 76ade45, 8 threads) is the first top
on the 87.21 um tile of tile run 30. Its die is 381.564 x 438.210 um (167,205 um2) against the goal of
168,300 um2, with channels of 7.830 um between columns and 8.022 um between rows.

The H-tree leaves
-----------------

In top run 29 each H-tree leaf stood in a row channel under the clock pins of two tiles and drove both.
The pins sit at the tile centres, and the router reached them by 44 um of M2 along the row channel to the
column channel, M7 up the channel and M6 along the tile's band at the pin row. Flat timing showed the
result at the root buffer inside tile (1,1)::

    clock_tile_0_1/Y (BUFx12f_ASAP7_75t_L)           38.4 slew         243.2
    tiles.g_column[1].g_row[1].tile/delaybuf_15_clk/A  178.3 slew  52.9   296.1

The routed tile pins spread over 46 ps at SS, where the tree builder's estimate had them within 1.4 ps.
Each leaf now stands beside its quad buffer at the channel crossing and drives one tile, so every leaf's
wire has the same shape: up or down the column channel and along the tile's M6 band to the pin.

The link row
------------

The link row's branch left the H-tree root at a tap 12 um east of it and crossed two tile pitches to the
row's root at the north edge as one wire. After every route of runs 26 to 29 the row came 80 ps later
than the tree builder had estimated, and moving the branch's buffers to SLVT to recover that made it drift
with the corner: 18.9 ps from the mean register arrival at SS, 48.2 ps at TT and 67.2 ps at FF, against
47.1 ps. With all buffers in LVT the row had been 80.3, 84.6 and 84.8 ps late, which shows that the
drift came from the flavour, not from the wire. The branch now runs up the middle column channel with a
repeater at the last crossing.

The balance on the routed wires reads SS, TT and FF in one session. It takes the row's delay buffers out
in the ECO (whose reroute takes the changed net) while the row is late by more than half a buffer, and
after the ECO it only trims threshold flavours until the middle of the row's three offsets is within
8 ps of zero. The H-tree's halves, quads and leaves may each take any flavour, and the combination with
the least spread of the tile pins at SS and FF is applied. On run 29's route, as a trial, this took the
pin spread from 35.9 to 20.1 ps at SS, and counted four of the ten delay buffers out of the link row,
which would have left it at -14.7, +14.4 and +29.6 ps.

Run 31's route gives (build/vtx_top/reports/6_0_clock.txt)::

    link row before: slow -8.5, typical +8.7, fast +17.2 ps from the mean register arrival
    tile clock pins before: spread 4.8 ps at SS, 4.3 ps at FF
    tile clock pins after 7 swaps: spread 2.9 ps at SS, 2.3 ps at FF (3.1 expected)
    link row with 0 of 11 delay buffers taken out in the ECO: slow -8.5, typical +8.7, fast +17.2 ps (estimate)

No delay buffer was taken out, and after the ECO (which needed no marker stage) the flavour trim left the
row at -8.1, +9.1 and +17.5 ps. The ECO inserted 84 hold buffers and a slew buffer on each long net, and
the final database times at +44.5 ps (setup, SS) and +9.3 ps (hold, FF) on the flow's extraction.

Tile views swapped under the top
--------------------------------

The top was placed and routed against the abstract and Liberty views of tile run 30. Tile runs 32 and 34
were built while it routed, and its sign-off run reads the views and GDS of tile run 34, with the top's
GDS merged again from that tile's GDS and its Liberty views written again from that tile's Liberty. The
tile's abstract lists the obstructions of its own layout on M1 to M5 and on the implant layers, so it
changes with every tile run, and the check of the tile's LEF against the one that the top was made with
fails. The top has no global-route guide on M1 to M5 more than 1 um inside a tile, and DRC and LVS of the
merged GDS pass. The top's make stamps also record tile run 30's views, so a make from this build would
place the top again. A tile abstract that blocks M1 to M5 whole, with only the M6 bands free, would let a
tile ECO leave the top alone.

Sign-off run
------------

``signoff run signoff/vtx_top.toml --record -j 8`` gives SIGNOFF FAIL with 28 checks passing. The failed
checks are macros (the LEF above), levels (tile run 34 is not SIGNOFF PASS) and clocks, where the only
failing item is the pending row of run 29's port skew, which no longer fails::

    port_skew/func/SS/clk pass 0.016697 ns (at most 0.047059)
    port_skew/func/TT/clk pass 0.010612 ns (at most 0.047059)
    port_skew/func/FF/clk pass 0.019008 ns (at most 0.047059)
    output_setup/func/SS pass 0.055447 ns (at least 0), tiles.g_column[2].g_row[1].tile/scan_out[3] to scan_out[27]
    drop/VDD pass 1.8151 % (at most 2.5), 12.7 mV at inner_sram.macro (156.367, 21.744)
    drop/VSS pass 2.393 % (at most 2.5), 16.8 mV at _33797_ (219.456, 10.8)
    fail lef/vtx_tile: 11 differences from the LEF that the layout was made with
    fail vtx_tile: no run of its own has judged this GDS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - top run 29 (tile 26)
     - top run 31 (tile 34)
   * - port skew of ``clk``, SS / TT / FF (sign-off)
     - 18.9 / 48.2 / 67.2 ps
     - 16.7 / 10.6 / 19.0 ps
   * - tile clock pins, SS
     - 527.0 to 573.2 ps
     - 559.8 to 563.8 ps
   * - skew across the array, SS / FF
     - 106.7 / 81.0 ps
     - 34.6 / 20.7 ps
   * - inside one tile, SS / FF
     - 60.5 / 42.5 ps
     - 30.6 / 16.5 ps
   * - flat setup, SS functional
     - -17.2 ps at ``scan_out[27]``
     - -179.2 ps inside every tile (tile run 34's miss); top paths +44.5 ps
   * - flat hold, FF functional
     - +1.8 ps
     - +8.5 ps
   * - channels, worst excess of a tile-to-tile net
     - 8.208 / 8.016 um, 2.000 um
     - 7.830 / 8.022 um, 1.546 um
   * - tile port slacks, views against flat, SS / FF
     - not measured
     - up to 63.4 / 33.8 ps apart

Every neighbour hop at FF (build/own_checks/flat_timing/FF_func.log) has at least 143.6 ps of hold slack
(bus hop (1,3) to (2,3), launching clock 324.1 ps, capturing clock 372.3 ps), since the tile's own hold
repair covers its port budgets.

The views and flat timing disagree by up to 63.4 ps (setup) and 51.2 ps (hold) at SS on the bus inputs,
with the views the more optimistic in both directions, and by 3.1 ps at ``scan_out``. Flat timing, which
reads the routed tiles themselves, passes on the top's paths, so the difference is open rather than a
miss of the design, but the views that the SoC receives carry it. Its cause was not traced in this run.

Not run in this record: the release faults, ``make signoff`` as one command, and a rebuild of the top on
tile run 34's views.
