Top sign-off run 20
===================

The first whole sign-off run of the top (``make signoff-top``), on run 20's final database and GDS, with
the tile's views from its hold ECO, whose own sign-off run passed. The verdict is SIGNOFF FAIL. 21 checks
pass, among them the bench and gate-level simulation, equivalence, crossings, grid, power, LVS, macros,
coverage, mutants, hold at every corner, and the levels check, which finds the tile's passing run on the
same GDS and RTL.

What failed, with its cause where it is known:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - figure
     - cause and next step
   * - slack
     - setup -71.6 ps at SS, functional mode, 45 of 12,962 endpoints; hold +4.6 ps
     - Every failing path runs from a ``scan_in`` port to a tile's ``scan_in`` pin, which the tile's
       Liberty times against its first scan flop even with ``scan_en`` held low. The repair after global
       route put hold buffers on these nets (``hold6134`` to ``hold6136`` on ``scan_in[16]``), and
       routing made them at least 80 ps slower than at global route (+9.9 ps there). These nets need repair
       for setup first.
   * - electrical
     - max slew 0.376 ns against 0.32 ns on up to 47 pins a corner, worst ``_35478_/B``
     - The pins are loads of ``net3301``, which one BUFx10 from the repair after placement drives into 99
       loads. The flow sets no fanout limit, so the repair left the net whole.
   * - clocks
     - port skew 51.1 ps against 47.1 ps at 3 of 141 port registers; clock slew 228 ps against 60 ps at
       123 clock pins, at TT only
     - The far registers' branch (the link flops under the north pins) was changed by the repair after
       the tree: a clone of its root buffer (``clone_1_clock_far_root``, 102 loads, behind a repair buffer
       ``wire4074``), and a leaf net, ``clkbuf_1_0__f_clock_registers_far``, that reaches
       ``assembler.stub.data[0]`` over 75.6 ps of wire (228 ps of slew at TT, read in an own STA session).
       Clock nets must be kept out of that repair. The port skew was not read.
   * - ir
     - 8.43% on VDD and 6.19% on VSS against 2.5%
     - The worst node is the stub SRAM, and the cells beside it read 4.9%, while the tiles read at most
       1.9%. The stub SRAM has no feed point of its own.
   * - routing
     - 8 M6 end-of-line keep-out markers
     - at the clock pins of the column-3 tiles (``08_top_route.rst``)
   * - drc
     - 39,317 V6.S.1-2-3 and 6 V4.S.1-2-3 markers, on 351 of 1,755 windows
     - The V6 markers lie in the via stacks from the M2 rails up to the M7 straps, whose
       ``add_pdn_connect`` has no ``-cut_pitch``.
   * - structure, lvs
     - two constant and ten unread AXI4-Lite bits; an LVS pending row with nothing under it
     - The interface leaves those bits unused, so they are now listed under ``[[allow]]`` with that
       reason, and ``--only structure`` then passed. LVS passed, and its pending row is removed.

Figures from ``report.json``: 28,758 synthesized cells of the top's own, 4,599.3 um2 of cell area, die
1.7216e5 um2, 274,810 um of wire, 221.2 mW, 26,198 timed endpoints. The SRAM paths rest on typical-only
views, so those figures are estimates.

The run's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    FAIL  structure    4 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    3 of 3 items passed, 99 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 179 s
    FAIL  electrical   7 of 13 items passed, 199 s
    OPEN  slack        35 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  macros       15 of 15 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 288 s
    PASS  power        4 of 4 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  exceptions   3 of 3 items passed, 319 s
    FAIL  clocks       13 of 16 items passed, 319 s
    PASS  constrained  19 of 19 items passed, 319 s
    PASS  sdc          21 of 21 items passed, 320 s
    OPEN  ir           0 of 2 items passed, 446 s
    FAIL  lvs          7 of 8 items passed, 449 s
    PASS  rtl          6 of 6 items passed, 461 s
    OPEN  routing      4 of 5 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 1406 s
    OPEN  drc          3 of 5 items passed, 2196 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vtx_top (not signed off): 21 passed; failed: structure, lvs, clocks, electrical; open: routing, i

Flat timing
-----------

``make own-flat-timing`` times the top's final netlist with all 16 copies of the tile's final netlist, each
level's sign-off SPEF, one session a corner and mode (about 4 minutes and 6.5 GB each):

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - skew across the array (ps)
   * - SS, functional
     - -110.3 (57 endpoints, all first scan flops behind ``scan_in``)
     - +15.0
     - 68.4
   * - SS, shift
     - +6,294.5
     - +15.0
     - -
   * - FF, functional
     - +141.2
     - +4.6 (+8.7 inside the tiles)
     - 48.5
   * - FF, shift
     - +6,601.4
     - +4.6
     - -

Hold on the hops between tiles meets with the real neighbours' clocks, so the tile's 125 ps port margin
covers the skew between tile rows. The skew is the spread of clock arrival over every register of the 16
tiles. The setup misses are the same ``scan_in`` paths that the top's own run fails.

Next steps
----------

These follow from the table above and have not been run: repair of the ``scan_in`` nets for setup ahead of
hold, a fanout limit in the repair, a ``-cut_pitch`` on the grid's via stacks from M2 to M7, a feed point over
the stub SRAM (or a stronger grid over it), a cure for the column-3 clock pin markers, and keeping the clock
nets out of repair, and a reading of the port skew. Each needs the top to run again from its floorplan, about
1 hour 45 minutes on the 4 threads that the top's settings pin.

Scan flush of the final netlist
-------------------------------

``make own-scan-top`` flushed all 72 chains of the final top netlist with the tile's ECO netlist (1,283,595
instances, about 50 minutes in Icarus): every chain shifts without a differing or unknown bit, 64 tile chains
of 1,005 to 1,007 flops and the top's own chains of 767 to 769 and 212. The check still fails, because the
chains hold 70,008 flops and the netlist has 70,009::

    SCAN: 70008 flops on 72 chains, 70009 flops in the netlist
    SCAN: FAIL the chains hold 70008 flops and the netlist has 70009

The flush measures a chain's length by the shift edge on which its output turns known, and it measured chain
67 at 768 flops. A trace of the database from each ``scan_in`` port through SI pins, buffers and inverters
finds 769 flops on chain 67, as the stitcher made it, and all 5,593 of the top's own flops on its 8 chains,
with no net that feeds two scan inputs. Two features of chain 67 were looked at. It holds the design's only
SDFHx4_ASAP7_75t_R (``assembler.stub.data[3]``), whose functional model in the kit is the same as
SDFHx1's. It passes through the far registers' clock branch (flops 325 to 449), whose leaves sit behind
about eight more buffers than the main tree's, so a zero-delay race between neighbours on the two trees is
possible, but chain 68 also passes through that branch (flops 380 to 384) and reads exactly. The cause is
not found, and the check stays failing in ``signoff/pending``.
