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

LAYOUTXX

What went unchecked
-------------------

UNCHECKEDXX
