Tile runs 30 to 34: the 87.21 um outline
========================================

The locked limits now hold the tile to a die area of at most 7,653 um2, a square of 87.48 um, and the
specification asks for 57% utilization. The signed-off tile was 88.56 um a side (7,842.9 um2) and its
routed cells filled 55.1% of the core. Its outline came from a growth of 1.24 over the synthesized area,
where the tile had grown by 1.187 (3,596.4 um2 synthesized, 4,269.9 um2 routed).

Outline and utilization
-----------------------

The floorplan now sizes the core from the measured growth, rounds its side up to whole rows and adds one
row on every side: 3,596.4 x 1.187 / 0.57 = 7,489 um2 of core, 321 rows (86.67 um), and a tile of 87.21 um
(7,605.6 um2). The utilization check is two-sided, 57% within half a point, and counts the routed cells
over the core without taps, as the derivation does. On the 88.56 um tile it fails::

    core 7747.5 um2
    FAIL utilization 55.11% 56.50% to 57.50%

Tile run 30 (scripts of commit 222263c, 8 threads) passes it at 57.47%, near the upper end of the band:
its cells grew by 1.200 rather than 1.187, with 77 clock delay buffers and more repair in the smaller
core. A die of 87.48 um, the largest that the goal allows, would give 57.11%.

Clock tree inside the tile
--------------------------

Flat timing of top run 28 put 60.5 ps of clock skew inside every tile. Every clock gate's registers were
within 3 ps of each other, but the gates' groups lay between 262 ps (the intersection pipe, whose gate
sits beside the clock pin) and 316 ps at SS. The tree builder balances below a gate, not across gates.
After the tree is built, the CTS stage now puts buffers ahead of each early gate's clock pin until its
group is within 12 ps of the latest group at the start, and trims the last buffer's threshold flavour
(build/vtx_tile/reports/cts_gates.txt)::

    register groups before balancing: 280.0 to 329.5 ps (estimate at CTS)
    after 77 delay buffers in 3 rounds, 17 of them in another flavour, group means within 23.0 ps

A first version aimed at the latest group of each round, which every overshoot raised again. It inserted
723 buffers and left the groups 227.8 ps apart, and was stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88.56 um tile (run 26)
     - tile run 30
   * - die area
     - 7,842.9 um2
     - 7,605.6 um2 (goal 7,653)
   * - cell area, utilization of the core
     - 4,269.9 um2, 55.11%
     - 4,316.7 um2, 57.47%
   * - global route usage M2 / M3, overflow
     - 38.2% / 37.0%, 0
     - 40.4% / 38.6%, 0
   * - detailed route, ECO (s)
     - 2,645, 2,226 (5 threads)
     - 1,516, 1,803 (8 threads)
   * - hold buffers of the ECO
     - 104
     - 80
   * - hold buffer area, SLVT share
     - 5.27%, 0.37%
     - 5.01%, 0.52%
   * - setup at SS, hold at FF (sign-off)
     - +6.3 ps, +7.4 ps
     - +33.6 ps, -0.08 ps
   * - static IR drop VDD / VSS
     - 0.40% / 0.38%
     - 0.51% / 0.56%
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, 26 passed

Tile run 30's sign-off run failed three checks::

    fail output_hold/func/FF: -8.2e-05 ns (at least 0), bus_b_data_out[33]$_DFF_P_/QN to bus_b_data_out[33]
    fail slew/func/FF: 25 pins over; worst _51204_/A1 0.3361 ns (at most 0.32)
    fail drop/VDD: 0.50914 % (at most 0.5), 3.56 mV at intersection.y_scale.quarter_product[23]$_DFF_P_ (86.157, 65.34)
    fail drop/VSS: 0.55543 % (at most 0.5), 3.89 mV at intersection.y_scale.quarter_product[22]$_DFF_P_ (86.157, 66.69)

The drop peaks at the east edge. The M5 pairs started 0.3 um from the core's west edge every 5.4 um, and
on the narrower core the last one ended 5.1 um short of the east edge, where the 88.56 um tile had one
within 1.6 um. The slew misses are 25 loads of one BUFx10 with 87 loads, at FF only, on the extracted
wires. The hold miss is 0.08 ps on one hop output.

Tile run 32 (scripts of commit b87f236) centred the M5 pairs on the core, which leaves 2.7 um at each
edge, and repaired slew at both corners in the ECO before hold. Setup was +31.6 ps and hold +1.2 ps, and
VDD's drop passed, but two checks still failed::

    fail drop/VSS: 0.96986 % (at most 0.5), 6.79 mV at hold1959 (1.377, 0.27)
    fail slew/func/FF: 46 pins over; worst _51370_/B1 0.3468 ns (at most 0.32), _51204_/A1 0.3468 ns (at most 0.32)

The drop now peaks in the south-west corner, on the south row's VSS rail. The M5 pins of the north and
south edges start 2 um in from the corners, and where a pair crosses such a pin pdngen leaves out its
via stack to the rail under it. With the pairs from 0.3 um on, the first pair lay inside that margin and
fed the south rail there. Centred, no pair did, and the rail ran 12 um on M2 to its next stack. The slew
repair had found only one miss on the ECO's extracted wires, and after the reroute the 87-load net was
worse at every corner (329 ps at SS).

Tile run 33 added a fanout limit of 32 to that repair (88 nets, 128 buffers) on run 32's grid. It was
stopped during the ECO's reroute once the cause of the corner drop was known, since its grid was the
same.

Tile run 34 (scripts of commit 1b4bab5) puts the M5 pairs back at 0.3 um from the west edge, adds one
pair 0.3 um from the east edge, both inside the pin margin, and keeps the fanout limit. Its grid has the
via stacks on the south rail at both corners (x = 0.51 and 86.27 um).

Both rails' drop now passes in tile run 34, but the fanout repair broke setup and the slew limit, and the
extra buffers took the utilization over its band. Its sign-off run gives SIGNOFF FAIL with 26 checks
passing (slack, electrical and faults fail; the tile-area fault's clean run fails on the utilization)::

    fail setup/func/SS: -0.17924 ns (at least 0), crossing_half$_DFF_P_/QN to select.candidate_valid$_SDFF_PP0_/D; 6 of 8133 endpoints miss, by 0.3085 ns in all
    fail slew/func/SS: 33 pins over; worst _52055_/B 0.3499 ns (at most 0.32), _52077_/B 0.3498 ns (at most 0.32)
    FAIL utilization 57.59% 56.50% to 57.50%

The repair split every net over 32 loads with trees of BUFx2, so ``crossing_half``, which selects the
buffer half in the pairs' pipe, now passes four levels of BUFx2 with 30 fF and 160 to 200 ps of slew
each, 0.43 ns where it took 0.09 ns. The repair does not weigh timing, so the fanout limit is to go again.
The one net that missed the slew limit (a BUFx10 with 87 loads) needs a buffering that the setup repair
times, or a stronger driver.

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 30
     - tile run 32
     - tile run 34
   * - setup at SS, hold at FF
     - +33.6 ps, -0.08 ps
     - +31.6 ps, +1.2 ps
     - -179.2 ps (6 endpoints), met
   * - slew over 320 ps
     - 25 pins at FF, up to 336 ps
     - 46 pins at FF, up to 347 ps; 24 at SS
     - 33 pins at SS, up to 350 ps
   * - static drop VDD / VSS
     - 0.51% / 0.56%
     - pass / 0.97%
     - pass / pass
   * - cell area, utilization
     - 4,316.7 um2, 57.47%
     - 4,316.9 um2, 57.47%
     - 4,326.1 um2, 57.59%
   * - sign-off
     - FAIL, 26 passed
     - FAIL, 27 passed
     - FAIL, 26 passed

Not run on tile runs 30 to 34: the tile's own scan flush ran on runs 32 and 34 only (both pass, 4 chains,
all 4,026 flops). The utilization band also shows that the outline rule leaves too little room: with
this tile's growth of 1.203 the next run should round the core down to whole rows (86.94 um, a die of
87.48 um and 7,652.8 um2), where 4,326.1 um2 fills 57.23%.
