Guadalope-VTX integration notes
===============================

Guadalope-VTX is delivered as one hard macro, ``vtx_top``, with its own power grid up to M9 and signals up to
M7. This page lists what the SoC must supply and what it receives.

Clocks
------

``clk`` is the 1.0625 GHz core clock. ``s_axi_aclk`` must be ``clk`` divided by two, made by the SoC's clock
controller from the same source, with each rising edge aligned to every other rising edge of ``clk``. Inside
the block the two domains exchange data without synchronizers, so the alignment is part of the timing. The
skew between the two pins must stay within 20 ps in either direction at every corner. The block's SDC adds
these 20 ps to the setup and hold uncertainty of every path between ``clk`` and ``axi_clk``, in both
directions, so paths closed in the block hold for any skew up to that figure.

In shift mode both clock pins run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Resets
------

Both resets are asserted low and may be asserted and released at any time, with the clocks running.
``rst_n`` must stay low for at least 16 cycles of ``clk`` and ``s_axi_aresetn`` for at least 8 cycles of
``s_axi_aclk``. Each is synchronized at both edges inside the block, so neither needs to meet a recovery or
removal time at the pin. What each reset clears is given in the specification, section Resets.

After ``rst_n`` rises, the first event that each link ends is dropped, so the link senders need no
alignment to the reset.

Links and candidates
--------------------

The three link receivers sit north of the block, and the link pins are on the north edge, registered right
under the pins. Their budget is 425 ps of input delay against ``clk``. The candidate port and the register
interface leave on the south edge, with 375 ps of output delay for ``cand_*`` and 900 ps each way for
``s_axi_*`` against ``axi_clk``. Every port is timed with a BUFx4 driver and a 4 fF load.

Power
-----

VDD and VSS are fed on an M9 mesh at points every 50 um for each rail, with one VDD and one VSS feed point
over each SRAM. The stub SRAM (64x28) sits at the south edge, so its pair of feed points is centred 8 um
above the die edge. signoff/vtx_top.toml lists every feed point, as written by flow/top/feed_points.py. The block's static IR drop is budgeted at 2.5% for the top level and 0.5% inside a
tile. The tile meets its share, and the top does not yet (the README gives the current figures).

Views
-----

``make views`` writes the block's GDS, LEF abstract, Liberty for each corner, netlist, SPEF and SDC of both
modes under build/views/. Each Liberty view is written in a session with that corner alone, from the
functional SDC without its port driver, so the SoC's own driver is not counted twice. The SDC reads its port
budgets from the mean clock arrival with a procedure file of the installed sign-off command
(/opt/signoff/sdc.tcl), which the SoC's timing session must be able to source. The SRAM Liberty files of
the platform are typical only, so any figure that rests on them is an estimate. The tile's own views
(GDS, LEF, Liberty per corner, netlist, SPEF, DEF) are in build/vtx_tile/views/.
