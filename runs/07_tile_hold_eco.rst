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

The second run, with those rows removed, gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        5 of 5 items passed, 58 s
    PASS  electrical   13 of 13 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 59 s
    PASS  slack        30 of 30 items passed, 60 s
    PASS  corners      11 of 11 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  routing      6 of 6 items passed, 203 s
    PASS  exceptions   3 of 3 items passed, 223 s
    PASS  constrained  19 of 19 items passed, 223 s
    PASS  clocks       10 of 10 items passed, 223 s
    PASS  sdc          20 of 20 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  bench        15 of 15 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 445 s
    PASS  drc          3 of 3 items passed, 455 s
    PASS  rtl          5 of 5 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 603 s
    PASS  power        3 of 3 items passed, 691 s
    PASS  ir           2 of 2 items passed, 732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vtx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
