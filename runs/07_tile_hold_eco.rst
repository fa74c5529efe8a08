Hold ECO on the routed tile
===========================

The tile's first whole sign-off run (run 10, ``06_tile_signoff.rst``) left hold 3.3 ps short on nine hop
outputs at FF. ``flow/tile/eco.tcl`` repairs that on the routed database instead of rerunning the flow. It
took four runs to get a clean result.

Run 1 read the sign-off command's SPEF, repaired hold with the flow's 10 ps margin (65 buffers), dropped the
wires of every net on a new or moved cell (194 nets) and routed them again. The detailed router still worked
over the whole tile at about 9 minutes an iteration, and the run was stopped in its second iteration to leave
the machine to the CI run.

Run 2 locked every cell that was there before the repair, so that only the new buffers moved, and routed to
0 violations in 1,408 s on 8 threads. A sign-off run of the timing and routing checks on it
(``--only timing,routing``) then showed one hop output still short::

    fail output_hold/func/FF: -0.001211 ns (at least 0), bus_a_index_out[1]$_DFF_P_/QN to bus_a_index_out[1]; 1 of 110 endpoints miss

The cause was the order of the script. The tile's port budgets count from the mean clock arrival at its
registers, which ``at_mean_arrival`` measures when the SDC is read. The ECO read the SDC before the SPEF, so
its budgets were taken from a clock tree without wire parasitics and differed from sign-off's by more than
the 10 ps margin on that output. The script now reads the parasitics first, and it extracts them itself
(``flow/tile/extract.tcl``, the same OpenRCX rules and via resistances as the sign-off extraction; the SPEF
is identical to sign-off's), so the ECO no longer needs an earlier sign-off run. The final stage and the
Liberty views read the SDC after the parasitics for the same reason. Before this change the final stage's
routed timing report read no SPEF at all, so its figures in ``04_tile_route.rst`` and ``runs.rst`` (run 8
+22.9 ps, run 10 +41.7 ps) were timed without wire parasitics and are not comparable.

Run 3 found 128 endpoints under the margin and inserted 104 buffers, then stopped in the router's second
iteration::

    [ERROR DRT-1231] Pin chain_sum0_out\[6\]$_DFF_P_/SE does not have access point

That net had kept its wires. Run 4 drops the wires of every signal net and routes them again on their
guides, which keep the global route of the untouched nets. It converged in 1,535 s on 8 threads::

    [INFO DRT-0199]   Number of violations = 6429.
    [INFO DRT-0199]   Number of violations = 743.
    [INFO DRT-0199]   Number of violations = 438.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of ``9_1_eco.odb`` (``make signoff-tile``, whole run with ``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 10, before the ECO
     - run 4 of the ECO
   * - setup slack, SS
     - +5.3 ps
     - +6.3 ps
   * - hold slack, FF
     - -3.3 ps (9 of 110 hop outputs)
     - +7.4 ps
   * - cell area
     - 4,260.2 um2
     - 4,269.9 um2
   * - hold buffers (own check)
     - 2,955, 5.06% of cell area
     - 3,088, 5.27%
   * - wire length
     - 112,780 um
     - 112,964 um
   * - power
     - 11.47 mW
     - 11.50 mW

Every check but two passed on that run. Those two were the pending rows of the hold miss and of the figure
record, which had nothing left to cover and were removed.
