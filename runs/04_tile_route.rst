First routed tile (run 8)
=========================

Run 8 (the 16-bin RTL with the priority drain read) went through the clock tree, global and detailed
routing and the views, so the whole flow has run once on the full-size tile.

The clock tree from the centre pin (BUFx12, 8, 6f and 4 in LVT, sink clustering, level balancing) reported
264 ps of skew, from 322 ps of latency at the sequencer down to the pipe clock gate. Hold repair then added
2,790 buffers at the tree and more at global route, 3,056 in all, 223 um2 or 5.1% of the cell area (limit 8%).
SLVT cells were 3.3% of the total (limit 28%). Cell area grew 24.3% from synthesis, slightly past the 24%
that the outline allows, so the routed core was 58% full. Global route had no overflow.

Detailed route (fill and decap first, M2 to M6 with the M6 bands blocked) converged in five iterations in
2,554 s on 5 threads, at about 10 GB::

    Number of violations = 6554 / 825 / 517 / 7 / 0

In the flow's own session (OpenRCX with the platform's rules, one extraction corner for both timing corners)::

    worst slack max 22.9   (chain_sum1_out[4], -207 ps at global route)
    worst slack min -55.0  (bus_b_data_out[30] and other hop outputs against the 125 ps margin)

A gain of 230 ps from global route to extraction is far more than this kit usually shows and was not
compared with the sign-off command's own extraction, so it is not taken as a result. The hold misses need a
post-route hold repair, which the flow does not have yet. The views (LEF, Liberty for three corners, GDS,
SPEF) were written but not checked by DRC, LVS or the sign-off command. The skew and the hold buffers point
at the clock gates and the short scan links, which were not separated.

Final RTL (run 10)
------------------

Run 10 is the 12-bin RTL with the drain mux tree, through the same stages. The tree again reported 260 ps of
skew and took 2,879 hold buffers, with 76 more at global route. Setup was +0.6 ps after the tree and +5.6 ps
at global route, hold +8.2 and +10.0 ps, with no overflow and 4,294 um2 of cells (55% of the core). Detailed
route converged in 2,444 s::

    Number of violations = 6555 / 691 / 384 / 22 / 0

The flow's own extraction then read +41.7 ps of setup and -48.9 ps of hold, the hold misses again on the hop
outputs against their 125 ps margin. The views were written from this database, and the first whole
sign-off run of the tile was started on it.
