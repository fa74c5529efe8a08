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

Top run 42 is the top of release 1.2 from RTL, at commit f49c505 with its stages at 14 threads:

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
     - setup +25.3 ps, hold +10.0 ps, pin-to-output bound of the reset pin +990.7 ps
   * - ``6_route``
     - 2,624
     - 1 router violation left
   * - ``6_0_clock``, ``6_1_eco``
     - 127, 2,416
     - 0 router violations; setup +53.9 ps, hold -32.7 ps, worst slew 388.1 ps at ``place3512/A``
   * - ``6_2_markers`` to ``6_5_masters``
     - 3, 117, 30, 4
     - 0 markers; after ``6_4_slew`` four slew misses at SS, the worst 379.2 ps at ``clock_channel_root_0/A``
   * - ``6_6_repeaters``
     - stopped
     - ``Error: eco_repeaters.tcl, 56 slew miss at clock_channel_root_0/A on far_delay_0_net, a protected net``

The repeater stage mends slew on signal nets only, and stops on a clock net by design. In this run the
last delay buffer of the far tiles' branch (``far_delay_0``) drives ``clock_channel_root_0`` over a longer
wire than in top run 41, and that input sees 379.2 ps at SS against the 310 ps that the stage aims for
(320 ps limit). The fix belongs in the clock stages, which place that branch (flow/top/cts.tcl), and was
not made in this session. The hold miss of -32.7 ps after ``6_1_eco`` was not traced either, since the
stages that follow repair hold before the final database.

What went unchecked
-------------------

* Top run 42 did not reach its final database, so the top of release 1.2 has no sign-off run, views,
  scan flush, flat timing, alignment or view comparison yet. ``make signoff`` was not run.
* The crossings check ran on the top's floorplan database, not on a routed top.
* Release 1.1's ECO flow and its sign-off configuration were not run at this commit; they run at 7653773.
* The run stopped at 23:35 and the machine then stood idle until the record was written.
