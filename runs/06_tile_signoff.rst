First whole sign-off run of the tile
====================================

``signoff run signoff/vtx_tile.toml`` on the routed tile of run 10 (12 radial bins, drain mux tree), about 16
minutes on 6 cores. Verdict SIGNOFF FAIL: 17 checks passed, and besides the rows of ``signoff/pending`` that it
showed to be stale (gatesim, equiv, rtl, power and ir, since removed) it failed on hold at FF, on the GDS and
DRC, and on the missing figure record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +5.3 ps
   * - hold slack, FF (func and shift)
     - -3.3 ps, 9 of 110 hop outputs
   * - clock skew, latency, clock slew
     - 59.8 ps, 266 ps at SS, 31 ps
   * - cells placed, cell area, utilisation
     - 32,813, 4,260 um2, 55.4%
   * - power on the workload, static IR drop
     - 11.5 mW, 0.40% (limit 0.5%)
   * - coverage, mutants
     - 100% lines and branches, 28 of 30 and 19 of 20
   * - DRC markers judged
     - 14,118 (12,698 more in rules that stock blocks break too)

The run's own lines::

    OPEN  slack        28 of 30 items passed
            fail output_hold/func/FF: -0.003279 ns (at least 0), bus_b_data_out[14]$_DFF_P_/QN to bus_b_data_out[14]; 9 of 110 endpoints miss
    OPEN  drc          2 of 7 items passed
            fail gds/wires: 33694 wires, vias or pins of the database are missing from the GDS: on M2 at 44.199 16.011 um ...
            fail rule/V1.M2.EN.2: 13266 of 'enclosure of V1 by M2 on one side : 5nm' ...
    PASS  equiv        (the netlist proved equal to the synthesized one)
    PASS  ir           ir_drop_pct 0.403

The hold misses are the hop outputs, which the tile's SDC holds to 125 ps of path for the neighbour skew;
sign-off's extraction leaves them 3.3 ps short, and the flow has no hold repair after routing yet.

The GDS had lost the router's short M2 patches, because the flow wrote the DEF after extract_parasitics,
which drops them. That alone explains the missing wires, and probably most of the V1 enclosure markers. The
DEF is now written before extraction; the DRC and LVS result of the new GDS follows below.

With the DEF written before extraction, ``signoff run signoff/vtx_tile.toml --only drc,lvs`` on the new GDS
passes both: LVS traces every wire and via to the cells' pins, and DRC finds no marker beyond the 12,686 in
rules that stock blocks also break, on 36 of the die's 81 windows (the deck's own sampling). So the tile's
open items are the 3.3 ps of hold on nine hop outputs and the figure record.
