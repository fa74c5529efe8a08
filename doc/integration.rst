Guadalope-VTX integration notes
===============================

Guadalope-VTX is delivered as one hard macro, ``vtx_top``: a 4 x 4 array of the hardened tile ``vtx_tile``
above a control strip with three SRAMs, fed by three links on its north edge and sending candidates and
its AXI4-Lite register interface out on its south edge. The ports and registers are described in
the Guadalope-VTX interface document and the function in the Guadalope-VTX specification.

Rules and budgets are given in each section. Measured figures are collected in one table under Figures,
each with the run that made it.

Outline
-------

The tile is sized so that its routed cells fill 57% of its core, which is the outline less one 0.27 um row
on every side. The top's outline follows from the tile by the arithmetic of flow/top/floorplan.tcl below,
and the release build's top (top run 37, and top run 38 from it) was built on it. Top runs 39, 41 and 43,
rebuilt from RTL on the tile's present views, have the same outline and LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - item
     - value
     - source
   * - die of ``vtx_top``
     - 383.130 x 439.020 um (168,201.7 um2). Origin at the lower left corner, orientation R0.
     - flow/top/floorplan.tcl, top run 37
   * - die area goal of the top
     - at most 168,300 um2
     - signoff/vtx_top.limits.toml
   * - core of the top
     - the die less 0.432 um (8 sites) on the west and east sides and 0.54 um (2 rows) on the south and
       north sides
     - flow/top/floorplan.tcl
   * - tile ``vtx_tile``
     - 87.48 x 87.48 um (7,652.8 um2) with a core of 86.94 um (322 rows). The die area goal is at most
       7,653 um2. The size is 3,596.4 um2 synthesized x 1.20 growth / 0.57 = 7,571 um2 of core, rounded
       down to whole rows, plus one row on every side.
     - flow/tile/floorplan.tcl, flow/tile/settings.tcl, signoff/vtx_tile.limits.toml
   * - tile array
     - 4 x 4 tiles at R0. Pitch 95.472 um in x and 95.424 um in y, with the first tile at (4.752, 58.560) um.
       This leaves channels of 7.992 um between columns and 7.944 um between rows, within the limit of
       10 um.
     - computed from flow/top/floorplan.tcl
   * - control strip
     - along the south edge: 50 um, then an 8 um channel below the array. It holds the two 256x34 SRAMs
       and the 64x28 SRAM.
     - flow/top/settings.tcl
   * - link row
     - 6 um under the north edge, with the link registers under their pins
     - flow/top/settings.tcl

The arithmetic is that of flow/top/floorplan.tcl with the values in flow/top/settings.tcl:

- The pitch is the snap step nearest to a tile plus an 8 um channel. In x it is
  round((87.48 + 8) / 0.432) x 0.432 = 95.472 um, and in y it is round(95.48 / 0.192) x 0.192 = 95.424 um.
- The array is 3 x 95.472 + 87.48 = 373.896 um wide and 3 x 95.424 + 87.48 = 373.752 um tall.
- The array starts 4 um (the side margin) east of the core's west edge at 0.432 um, and 50 + 8 um north of
  the core's south edge at 0.54 um. Snapped up to 0.432 and 0.192 um, that is (4.752, 58.560) um.
- The core ends 4 um east of the array, snapped up to a site (382.698 um), and 6 um above the array,
  snapped up to a row (438.480 um).
- The die adds 0.432 um in x and 0.54 um in y to the core's far corner, which gives 383.130 x 439.020 um.


Pins
----

.. image:: img/vtx_top_pins.png
   :alt: vtx_top die outline with its pins by bus: links on the north edge, candidates, AXI4-Lite, clocks
         and resets on the south edge, scan pins under and over the tile columns

The picture is drawn by flow/top/pin_map.py from the LEF abstract of top run 37, which top run 38 keeps
unchanged.

Every signal pin is on M5 at the die edge: 0.024 um wide, 0.084 um deep (0.48 um for the two clock pins),
and on the M5 track grid. The floorplan script sets a region for each group, and the pin placer chooses
the tracks inside it. The die centre is at x = 191.565 um.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 34 26

   * - pins
     - count
     - edge
     - region (flow/top/floorplan.tcl)
     - x in top run 37 (um)
   * - ``link_inner_*``, ``link_outer_*``, ``link_stub_*``
     - 36, 36, 30
     - north
     - over the middle two tile columns. Each pin feeds a register in the link row under it.
     - 181.8 to 201.2
   * - ``cand_*``
     - 26
     - south
     - 10 to 60 um east of the die centre
     - 201.8 to 206.6
   * - ``s_axi_*`` except ``s_axi_aclk``
     - 104
     - south
     - 10 to 150 um west of the die centre
     - 41.6 to 181.4. The unused bits (``*addr[1:0]``, ``*prot``) sit at 41.6 to 43.4.
   * - ``clk``, ``s_axi_aclk``
     - 1, 1
     - south
     - ``clk`` at the die centre, ``s_axi_aclk`` 2 um west of it
     - 191.6, 189.6
   * - ``rst_n``, ``s_axi_aresetn``
     - 1, 1
     - south
     - with ``s_axi_*``
     - 163.2, 180.3
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - south
     - with ``cand_*``
     - 206.7, 206.9
   * - ``scan_in``, ``scan_out`` 0 to 31 (tile rows 0 and 1)
     - 64
     - south
     - in the first 30 um of their tile column
     - 4.8 to 7.6, 100.4 to 103.3, 195.8 to 198.7, 291.2 to 294.1
   * - ``scan_in``, ``scan_out`` 32 to 63 (tile rows 2 and 3)
     - 64
     - north
     - beside their column's west side, clear of the links
     - 4.8 to 7.6, 97.3 to 100.2, 283.4 to 294.1
   * - ``scan_in``, ``scan_out`` 64 to 71 (the top's own chains)
     - 16
     - south
     - 60 to 100 um east of the die centre
     - 251.7 to 254.6
   * - ``VDD``, ``VSS``
     - 1, 1
     - all
     - straps across the die on M7, M8 and M9. Feed is on M9 (see Power).
     -

Layers
------

The block routes signals on M1 to M7. The flow's signal routing stops at M7 (``top_layer`` in
signoff/vtx_top.toml). M8 and M9 carry only the block's power straps.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - layer
     - use inside the block
     - free for the SoC over the block
   * - M1 to M3
     - cell rails and signal wiring of the tiles and the top
     - no
   * - M4, M5
     - signal wiring of the tiles and the top. The pins are on M5, and the SRAM pins on M4.
     - no
   * - M6
     - tile wiring and tile straps; the top's wiring in the tiles' M6 bands (a third of their M6 tracks);
       the SRAM grids
     - no
   * - M7
     - the top's signal and clock wiring (clock nets route on M4 to M7). Power straps 0.544 um wide,
       alternating VDD and VSS every 4.32 um.
     - no
   * - M8
     - horizontal power straps 2.0 um wide, each rail every 25 um (VDD and VSS 12.5 um apart), plus three
       straps 1.6 um wide in the control strip
     - yes, between the straps (gaps of 10.5 um outside the strip)
   * - M9
     - vertical power straps 1.6 um wide, each rail every 25 um; the feed layer
     - yes, between the straps (gaps of 10.9 um), apart from the SoC's feed connections

The LEF abstract blocks the whole outline on every layer that the block uses, M1 to M9, so the SoC's router
keeps off the block. The block's SPEF holds no SoC wires, so its timing does not include coupling to wires
routed next to it.

Power
-----

There is one supply domain, ``VDD`` and ``VSS``. The nominal supply is 0.70 V at TT, 0.63 V at SS and
0.77 V at FF.

.. list-table:: Grid
   :header-rows: 1
   :widths: 22 78

   * - level
     - straps (flow/top/pdn.tcl, flow/tile/pdn.tcl)
   * - top rows
     - M1 and M2 rails on the cell rows, joined directly to M7 (M5 and M6 belong to the tiles)
   * - top mesh
     - M7 0.544 um, VDD and VSS alternating every 4.32 um; M8 2.0 um and M9 1.6 um, each rail every
       25 um. In the strip there are three more M8 straps of 1.6 um, one of them VDD under the stub SRAM's
       feed point.
   * - SRAMs
     - 256x34: M5 0.12 um every 2.16 um and M6 0.288 um every 5.4 um. 64x28: M5 0.216 um every 1.08 um
       and M6 0.576 um every 1.8 um. Both are joined to M7.
   * - tile
     - M1 and M2 rails, M5 0.12 um every 5.4 um, and M6 strap pairs of 0.288 um at a sixth of a section
       from each section edge. The M6 straps are the tile's supply pins and meet the top's M7.

Feed points are on the M9 straps. Each one stands for a pad about 16 um tall and is modelled as three
points 6 um apart along its strap (flow/top/feed_points.py).

- VDD feed points lie on every other VDD strap, 50 um apart from the first VDD strap on, in rows 50 um
  apart from y = 25 um on.
- VSS feed points lie on every other VSS strap, 50 um apart from 25 um east of the first VSS strap on, in
  rows 50 um apart from y = 50 um on. In top runs 31 and 37 they sit 12.5 um east of and 25 um above the VDD ones.
- Each SRAM has one VDD and one VSS feed point on the straps nearest its centre. Those of the stub SRAM,
  which is only 6 um tall at the south edge, are centred 8 um above the die edge.

signoff/vtx_top.toml lists the feed points of top runs 31 and 37 (the same points), written by
``python3 flow/top/feed_points.py build/vtx_top/6_final.def``. The IR analysis holds
every feed point at the ideal supply, so any drop in the SoC's grid up to these points is outside the
block's budget.

The static IR drop allowed is 3% of the supply for each rail, shared between the two levels:

.. list-table:: IR-drop budget per rail
   :header-rows: 1

   * - level
     - share
   * - inside a tile
     - 0.5%
   * - top (mesh, strip, SRAMs, up to the tiles' supply pins)
     - 2.5%
   * - total, each of VDD and VSS
     - 3%

The current per rail and the measured drops are under Figures.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - value
   * - core clock ``clk``
     - 941.176 ps (941.2 ps, 1.0625 GHz), timed at SS, 0.63 V, 100 C
   * - register interface clock ``axi_clk``
     - on pin ``s_axi_aclk``: ``clk`` divided by two, 1,882.353 ps (531.25 MHz). Its rising edges are
       aligned with every other rising edge of ``clk``.
   * - relation
     - The SDC declares ``axi_clk`` as ``create_generated_clock -divide_by 2 -source [get_ports clk]`` on
       ``s_axi_aclk``. The SoC makes both clocks from one source in its clock controller, and its own
       SDC declares the same relation. The two domains exchange data without synchronizers, so the
       alignment is part of the timing.
   * - skew between the two pins
     - at most 20 ps either way, at every corner. The SDC adds these 20 ps to every path between the
       two clocks, in both directions: setup uncertainty 48 ps, hold 28 ps.
   * - uncertainty and derates inside the block
     - setup 28 ps, hold 8 ps; 5% early and late derate; the SRAM cells have 10% either way.
   * - insertion delay
     - the mean clock arrival at the block's registers, per corner, under Figures
   * - clock pin load
     - ``clk`` 11.4 to 11.8 fF and ``s_axi_aclk`` 6.4 to 6.5 fF (Liberty views of top run 43, SS to FF)
   * - shift mode
     - 100 MHz (10 ns) on both clock pins, in phase, with the same 20 ps allowance between them

The port budgets count from the block's mean clock arrival (see Port budgets). To use them, the SoC
balances the clock at its registers that exchange data with the block to the block's insertion delay.

The Liberty views give each clock pin a minimum and a maximum clock tree path: the earliest and the latest
clock arrival at any register inside the block, at nominal delay from an ideal edge at the pin, over the
clock pins of the top's registers and SRAMs and the tiles' registers (a tile's clock pin plus its own
tree). For top run 43, rising edges:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (5,450 sinks)
     - ``s_axi_aclk`` (212 sinks)
   * - SS
     - 479.7 to 595.5 ps
     - 559.2 to 580.1 ps
   * - TT
     - 370.9 to 460.1 ps
     - 413.5 to 430.6 ps
   * - FF
     - 308.6 to 380.2 ps
     - 326.7 to 341.7 ps

``write_timing_model`` writes one end of ``clk`` from the tiles' clock pins alone, without the tiles' own
trees (223.9 ps in place of 479.7 ps for the SS minimum of top run 43), so flow/top/liberty.tcl writes
these paths as it measures them (runs/21_make_signoff_top_run_41.rst). The tile's views keep the values of ``write_timing_model``: the
tile holds no hardened block, and its paths were not measured in this way.

Resets
------

Both resets are asserted low. The specification and the interface document (both in section Resets) set
these lengths:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - every core and tile register, the event buffer state, the counters, the active configuration and
       a pending commit
   * - ``s_axi_aresetn`` alone
     - 8 ``s_axi_aclk`` cycles
     - the staged registers and any AXI transfer in progress. A pending commit is cancelled.
   * - both
     - the longer of the two
     - everything

- Each reset passes through two plain flops in its own domain before any register uses it. Its assertion
  and its release therefore take effect on a clock edge, and the pin has no recovery or removal check. The
  clocks must run during a reset. The SDC gives ``rst_n`` half a period of input delay (470.588 ps) and
  ``s_axi_aresetn`` the AXI4-Lite budget.
- ``s_axi_aresetn`` also gates the AXI4-Lite readies and response valids directly, as the AMBA AXI
  protocol asks of a slave whose reset is asserted asynchronously. They fall with the pin, through gates,
  and the SoC's registers see them low from the ``s_axi_aclk`` edge after the first one that samples the
  pin low, which is what the maximum delay under Port budgets ensures. No request is accepted while the
  pin is low.
- A link word sampled on the k-th ``clk`` edge after ``rst_n`` rises is ignored for k <= 3 and taken from
  k = 4. The first event that each link ends after the reset is dropped, so the link senders need no
  alignment to the reset.
- An AXI handshake is first accepted on the third ``s_axi_aclk`` edge after ``s_axi_aresetn`` rises.

Port budgets
------------

These are the functional budgets of constraints/vtx_top.func.sdc, in ps. Each budget is the share of the
period outside the block, counted from the block's mean clock arrival. The minimum delay is 0 everywhere.
Every port is timed with a BUFx4_ASAP7_75t_R driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 18 18

   * - ports
     - dir
     - clock
     - budget outside (ps)
     - left inside, before uncertainty (ps)
   * - ``link_*`` (segments and stubs)
     - in
     - ``clk``
     - 425
     - 516.2
   * - ``cand_*``
     - out
     - ``clk``
     - 375
     - 566.2
   * - ``s_axi_*`` (AXI4-Lite)
     - in
     - ``axi_clk``
     - 900
     - 982.4
   * - ``s_axi_*`` (AXI4-Lite)
     - out
     - ``axi_clk``
     - 900
     - 982.4
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[70:0]``
     - in
     - ``clk``
     - 470.588
     - 470.588
   * - ``scan_out[70:0]``
     - out
     - ``clk``
     - 470.588
     - 470.588
   * - ``scan_in[71]``, ``scan_out[71]``
     - in, out
     - ``axi_clk``
     - 941.176
     - 941.176

The paths from ``s_axi_aresetn`` to ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
and ``s_axi_rvalid`` pass through gates only. They have a maximum delay of 3,682.353 ps, which counts both
900 ps budgets and leaves one ``s_axi_aclk`` period for the block, and no hold check, since the pin's rise
cannot change them.

In functional mode, the setup paths from ``scan_in`` are false and their hold is timed. In shift mode
(constraints/vtx_top.shift.sdc), every port has 3,000 ps, 30% of the 10 ns period: ``s_axi_*`` and chain
71 against ``axi_clk``, all other ports against ``clk``. The SDC reads its budgets with
``at_mean_arrival`` from the procedure file of the installed sign-off command (/opt/signoff/sdc.tcl). The
SoC's timing session must be able to source that file.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - chains
     - flops each
     - contents
   * - 0 to 63
     - 1,005 to 1,007
     - tile t = 4 x row + column holds chains 4t to 4t + 3, with ``clk`` flops only
   * - 64 to 70
     - 775 to 776
     - the top's ``clk`` flops
   * - 71
     - 212
     - the register interface's ``axi_clk`` flops

- There are 72 chains on ``scan_in[71:0]`` and ``scan_out[71:0]``, holding all 70,059 flops. No chain
  holds more than 1,200 flops, and no chain mixes ``clk`` and ``axi_clk``. Chains 0 to 63 and 70 arrive
  inverted at ``scan_out``, and chains 64 to 69 and 71 do not. A full load takes 1,007 shift cycles.
- Shift holds ``scan_en`` = 1 and ``test_mode`` = 1, with 100 MHz on both clock pins. ``scan_en`` also
  opens every clock gate. In functional mode both pins are held at 0, and ``scan_in`` carries no data.
- The chain lengths, the inversion and the flush of every chain come from the top's scan flush
  (``make own-scan-top``) on the netlist of top run 43 with that of tile run 36. The top's chains are
  stitched by placement, so their order, length and inversion change with each layout of the top.

Views
-----

``make views`` writes the hand-off views to build/views/ from the top's final database, and ``make signoff``
runs the same step before the top's sign-off run. The LEF and Liberty views of both levels are also
committed under views/ (``make views-commit``), and every sign-off run checks that they equal the views
just built.

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 30

   * - view
     - file
     - make target
     - notes
   * - GDS
     - build/views/vtx_top.gds
     - ``make views``, which first builds ``make top-gds``
     - The tiles are merged from build/vtx_tile/views/vtx_tile.gds. The SRAMs are empty cells, since the
       kit has no layout for them.
   * - LEF abstract
     - build/views/vtx_top.lef
     - ``make views``
     - written by flow/top/abstract.tcl; see Layers for its obstructions
   * - Liberty, SS, TT and FF
     - build/views/vtx_top_slow.lib, vtx_top_typical.lib, vtx_top_fast.lib
     - ``make views``
     - One session per corner (flow/top/liberty.tcl). They use the functional SDC without its port
       driver and output load, so the SoC's own driver and load are not counted twice. Clock-to-output
       tables run over the clock pin's transition (0 to 200 ps) and the load; setup and hold tables over
       the clock pin's and the data pin's transition (0 to 400 ps). Each input's setup and hold values
       include the block's own 5% on-chip variation. Each output has one clock-to-output arc, from its
       longest register path. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
       and ``s_axi_rvalid`` also have a combinational arc from ``s_axi_aresetn``.
   * - Liberty for hold, SS, TT and FF
     - build/views/vtx_top_slow_min.lib, vtx_top_typical_min.lib, vtx_top_fast_min.lib
     - ``make views``
     - Written by the same session as the view of the corner: the same view, library
       ``vtx_top_CORNER_min``, with each clock-to-output arc moved earlier to the output's shortest
       register path (137 arcs, by up to 139.9 ps at SS and 70.0 ps at FF in top run 43). Read it beside the
       view of the corner with ``read_liberty -min``, so that hold at the outputs is timed from the
       shortest path; OpenSTA holds one arc between two pins, so one file cannot carry both. Read so,
       the views agree with the routed top within 3.0 ps (SS) and 1.8 ps (FF) at every port
       (``make own-top-view-compare``, top run 43, runs/28_release_1_2_reset_handshakes.rst).
   * - netlist
     - build/views/vtx_top.v
     - ``make views``
     - The tiles are instances of ``vtx_tile``, whose netlist is build/vtx_tile/views/vtx_tile.v.
   * - SPEF
     - build/views/vtx_top.spef
     - ``make views``
     - One file for all three corners: the extraction has one set of RC rules for SS, TT and FF, so
       there is no SPEF per corner.
   * - SDC, ``func`` and ``shift``
     - build/views/vtx_top.func.sdc, vtx_top.shift.sdc
     - ``make views``
     - copies of constraints/vtx_top.func.sdc and constraints/vtx_top.shift.sdc
   * - tile views
     - build/vtx_tile/views/: GDS, LEF, Liberty SS, TT and FF with their views for hold, netlist, SPEF,
       DEF
     - ``make tile-views``
     - The top's GDS and Liberty views already include the tiles. These are needed with the top's
       netlist and SPEF for a flat analysis.

Release 1.2
-----------

Release 1.2 is release 1.1's function with the register interface's handshake outputs gated by
``s_axi_aresetn`` (see Resets and Port budgets). ``PEAKS_DROPPED`` is part of the sources, and the top is
routed from RTL by the flow of release 1.0 with the top's stages at 14 threads (top run 43), so its layout
and views are new. The tile is tile run 36, rebuilt byte for byte. Both levels are signed off, and the
figures under Figures are those of release 1.2.

The SoC sees the same ports, budgets and clocks as in release 1.1, with one added timing arc: each view has
a combinational arc from ``s_axi_aresetn`` to each of the five handshake outputs, under the maximum delay
that Port budgets gives. The scan chains hold the same 70,059 flops, but their order follows the new
placement, so a test program must be written again from release 1.2's netlist. The outline, the pins and
their order, the tile and the power grid are those of release 1.1.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO on the routed top: the register ``PEAKS_DROPPED`` at
0x5C (interface document, section Registers). Release 1.0 lacks it, and there a read of 0x5C returns 0
with SLVERR. The ECO adds cells to the control strip only. The outline, the pins and their order, the tiles, the clock trees
up to their leaf nets, the link row and the power grid are those of release 1.0, and no cell of release 1.0
moved. The SoC sees the same ports, budgets, clocks and resets.

Its views are written by ``make eco1-views`` to build/views_eco1/ under their own names:
vtx_top_eco1.gds, .lef, .v, .spef, .func.sdc and .shift.sdc, and vtx_top_eco1_slow.lib,
vtx_top_eco1_typical.lib and vtx_top_eco1_fast.lib, each with its view for hold (``*_min.lib``). They are
made by the release 1.0 view scripts from the ECO's final database, so everything under Views holds for
them. The Liberty cell is still ``vtx_top``, and the libraries are named ``vtx_top_eco1_CORNER``. The LEF
and Liberty views are committed under views/eco1/ (``make eco1-views-commit``), beside release 1.0's.

The 50 new flops are scan flops on core chain 66, which holds 819 flops in release 1.1. The chain of
release 1.0 is otherwise kept, so a test program of release 1.0 needs the longer chain 66 and the 50 new
flops' values.

The figures under Figures hold for release 1.1 too, measured again on ECO run 2
(runs/23_eco1_peaks_dropped.rst), except these. The release build of release 1.1
(runs/24_release_build_1_1.rst) rebuilt release 1.0 and the ECO from an empty build with equal databases
and views and the same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (top 41)
     - release 1.1 (ECO run 2)
   * - hold at FF
     - +9.0 ps
     - +0.5 ps, at the new counter's bit 0 (estimate)
   * - setup at SS
     - +39.4 ps
     - +39.8 ps (estimate)
   * - power at TT
     - 222.3 mW
     - 222.4 mW (estimate)
   * - scan chains
     - 70,009 flops, chain 66 of 769
     - 70,059 flops, chain 66 of 819
   * - cells of the top
     - 32,501 placed, 4,683.4 um2
     - 32,833 placed, 4,727.3 um2

Figures
-------

These are measured figures of release 1.2. "top 43" is top run 43 and its whole sign-off run in the
``make signoff`` of the run record "Release 1.2: handshakes closed during s_axi_aresetn, and the top routed
again from RTL", whose views are committed; it read the views and GDS of the tile. "tile 36" is tile run 36
and its whole sign-off run; the release 1.2 build rebuilt the tile with equal views. "flat" marks the flat
timing of the top with every tile copy (``make own-flat-timing``) in the same ``make signoff``. The README
lists what is open.

.. list-table::
   :header-rows: 1
   :widths: 30 46 10 14

   * - figure
     - value
     - run
     - note
   * - die of ``vtx_top`` as routed
     - 383.130 x 439.020 um (168,201.7 um2)
     - top 43
     -
   * - insertion delay of ``clk`` (mean register arrival), SS / TT / FF
     - 578.1 / 428.5 / 342.2 ps
     - top 43
     - estimate
   * - insertion delay of ``axi_clk``, SS / TT / FF
     - 592.4 / 436.0 / 343.7 ps
     - top 43
     - estimate
   * - tile clock pins (mean register arrival in each tile), SS / FF
     - 546.3 to 551.0 ps / 344.6 to 351.2 ps
     - top 43, flat
     -
   * - skew across the array, SS / FF
     - 34.4 / 30.9 ps (29.8 / 24.3 ps of it inside a tile)
     - top 43, flat
     -
   * - worst clock slew
     - 47.6 ps (limit 60 ps at TT)
     - top 43
     -
   * - port skew at the port registers of ``clk``, SS / TT / FF
     - 10.3 / 12.3 / 21.9 ps against 47.1 ps (``axi_clk`` 4.8 ps at each against 94.1 ps)
     - top 43
     -
   * - setup at SS, hold at FF
     - +53.6 ps, +8.5 ps
     - top 43
     - estimate
   * - power at TT, 0.70 V, sustained workload
     - 222.9 mW: 16 tiles of 11.56 mW and 37.9 mW for the top's own cells and SRAMs
     - top 43, tile 36
     - estimate
   * - current per rail
     - 318 mA in ``VDD`` and the same in ``VSS`` (222.9 mW / 0.70 V), static
     - top 43, tile 36
     - estimate
   * - IR drop inside a tile
     - VDD 0.36% (2.5 mV), VSS 0.43% (3.0 mV), against 0.5%
     - tile 36
     -
   * - IR drop of the top
     - VDD 2.02% (14.1 mV, at the inner station SRAM), VSS 2.12% (14.8 mV, at the outer station SRAM),
       against 2.5%
     - top 43
     - estimate
   * - IR drop per rail in total
     - VDD 2.38%, VSS 2.55%, against 3% (the two levels added)
     - top 43, tile 36
     - estimate
   * - feed points
     - 225 VDD and 201 VSS points (75 and 67 pads)
     - top 43
     -
   * - scan chains
     - 48 of 1,007 flops, 16 of 1,005, 6 of 776, 1 of 775, 1 of 212; 70,059 flops
     - top 43
     -
   * - cells
     - top's own logic 29,122 synthesized with the SRAMs; tile 29,174 synthesized, 4,301.3 um2 routed
     - top 43, tile 36
     -
   * - shortest clock-to-output of the routed top, SS / FF, for hold (from the clock pin, ideal edge)
     - ``cand_*`` 633.2 / 367.4 ps, ``s_axi_*`` outputs 650.5 / 370.4 ps
     - top 43
     - estimate

The platform's SRAM Liberty views exist at the typical corner only. Every figure that rests on them is
therefore an estimate, and is marked so above:

- the top's timing at SS and FF on paths through an SRAM, and so the slacks of the top;
- the insertion delays of the top, whose trees also drive the SRAM clock pins;
- the Liberty views of the top at SS and FF;
- the power, the current per rail and the IR drop of the top. The SRAMs count only with their Liberty
  power plus the locked 4 mW (256x34) and 2 mW (64x28) each.

The tile holds no SRAM, so its own figures do not depend on these views.

Power of release 1.1
--------------------

Release 1.1 draws 222.4 mW at TT (0.70 V) with ``clk`` at 1.0625 GHz, running the testbench's sustained
workload of one event every 64 cycles. The 16 tiles take 184.6 mW of it, 11.54 mW each, and the top's own
cells and SRAMs take 37.8 mW. This section breaks both figures down by unit, shows the activity behind them
and lists where power can be recovered at the same clock, outline and pins.

Release 1.2 draws 222.9 mW under the same workload: 16 tiles of 11.562 mW and 37.9 mW for the top's own
cells and SRAMs (the sign-off power runs of top run 43 and the tile in release 1.2's ``make signoff``). The
tile's 0.022 mW more comes from the workload case, which was written again when release 1.1's bench was
folded into the sources. ``make power-breakdown`` on those runs gives every unit of the top within 0.08 mW
of its release 1.1 figure below: the write FIFOs take 5.098 mW (+0.078), the clock tree of the top's own
registers and SRAMs 6.948 mW (+0.051) and the link receivers 1.314 mW (-0.040). The tables and recoveries
below are those of release 1.1, which were not written again.

The figures here come from the sign-off power runs of ``vtx_tile`` and ``vtx_top_eco1`` in the release build
of release 1.1 (run record "Release build 1.1: make signoff at one commit, release 1.0 and ECO 1", commit
6a368d8), at corner TT in mode ``func``, with the workload run ``test=workload``. Each run reads the final
database (build/vtx_tile/9_1_eco.odb and build/vtx_top_eco1/5_final.odb) with its TT SPEF, sets the toggle
rate and static probability of each pin from the workload run on the final netlist, and writes the power of
each cell to power/instances.tsv. Note these points about the figures:

- The workload run has no cell delays, so glitch power is not included.
- The tile run takes the activity of one tile of the array (its activity file holds one set of tile
  pins), and the top's run counts each of the 16 tiles at that run's 11.54 mW. The other tiles' own data
  is therefore not seen.
- The top counts each SRAM with its Liberty power plus the locked 4 mW (256x34) and 2 mW (64x28). The SRAM
  views exist at the typical corner only, so the top's SRAM figures are estimates.

The tables are written by ``make power-breakdown`` (flow/power_breakdown/). It reads a sign-off folder
(``POWER_SIGNOFF``, by default build/signoff) and a build folder (``POWER_BUILD``, by default build), and
writes build/power_breakdown/vtx_tile.txt and vtx_top_eco1.txt with TSV files beside them. For this section
it read the release build's own sign-off and build folders. The
target reproduces each run's internal, switching, leakage, clock, sequential and combinational totals, and
it stops on a missing file, on a line that it cannot parse, on a database whose cells differ from the power
run's, and on units that miss the run's total by more than 0.1%. Given a copy of the tile's instances.tsv
cut off in the middle of a line, it stopped at that line with an error.

Attributing cells to units
~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers, clock gates and SRAMs keep their RTL names in the netlist and are attributed by name. Yosys names
a register after the net that it drives, so a few registers carry the name of a port in the module they
feed. These go to the module that writes them. The tile sequencer's pair registers appear as
``intersection.c1``, ``intersection.det_cross.b`` and so on, its phase counter as ``buffers.phase``, and the
top sequencer's SRAM write registers as ``inner_sram.wd_in``. The clock network is found by tracing the
clock ports through buffers, inverters and clock gates, as the power run groups it.

Every other cell, whether unnamed (``_12345_``) or inserted by the flow (``placeN``, ``holdN``, ``wireN``),
takes the units of the registers, macro pins and output ports that its output reaches through combinational
logic in the final database. Each sink pin of its output carries an equal share, and a combinational sink
passes its share on in the same way. A scan input (SI, SE and the ``scan_*`` pins) counts as a scan path.
The rule leaves 0.000 mW unattributed in both runs. Cells whose fan-out reaches more than one unit take
0.256 mW of the tile and 0.143 mW of the top, and they are split by the rule. Logic counts with the register
that it feeds, so the accumulator's drain multiplexers count with the chain registers, and the top's FIFO
read multiplexers count with the sequencer's SRAM write registers in the distributor.

The tile
~~~~~~~~

.. list-table:: ``vtx_tile`` by unit, TT, mW (leakage in uW)
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 8 8

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - sequential
     - combinational
     - clock
     - total
     - share
   * - input buffers (segments, stubs, configuration words, two halves)
     - 2,419
     - 0.634
     - 0.273
     - 5.6
     - 0.571
     - 0.342
     -
     - 0.913
     - 7.9%
   * - bus and chain registers
     - 1,986
     - 0.367
     - 0.276
     - 1.7
     - 0.211
     - 0.434
     -
     - 0.645
     - 5.6%
   * - sequencer (phase, halves, pair issue)
     - 1,466
     - 0.287
     - 0.167
     - 1.2
     - 0.148
     - 0.308
     -
     - 0.456
     - 3.9%
   * - intersection pipe
     - 12,771
     - 3.411
     - 2.227
     - 11.9
     - 2.097
     - 3.554
     -
     - 5.651
     - 49.0%
   * - of which products det, nx and ny
     - 6,411
     - 1.155
     - 1.114
     - 5.2
     - 0.406
     - 1.868
     -
     - 2.274
     - 19.7%
   * - of which sign and normalization
     - 349
     - 0.239
     - 0.041
     - 0.5
     - 0.239
     - 0.042
     -
     - 0.281
     - 2.4%
   * - of which reciprocal
     - 1,858
     - 0.565
     - 0.389
     - 1.7
     - 0.453
     - 0.503
     -
     - 0.956
     - 8.3%
   * - of which coordinate products x and y
     - 3,575
     - 0.949
     - 0.584
     - 3.7
     - 0.432
     - 1.104
     -
     - 1.536
     - 13.3%
   * - of which delay registers (nx, ny, lead)
     - 521
     - 0.470
     - 0.098
     - 0.7
     - 0.532
     - 0.035
     -
     - 0.568
     - 4.9%
   * - of which valid and half bits
     - 57
     - 0.034
     - 0.002
     - 0.1
     - 0.034
     - 0.002
     -
     - 0.036
     - 0.3%
   * - fiducial cut and stub match
     - 4,869
     - 0.471
     - 0.600
     - 3.6
     - 0.082
     - 0.992
     -
     - 1.074
     - 9.3%
   * - vote delay
     - 94
     - 0.089
     - 0.012
     - 0.1
     - 0.096
     - 0.005
     -
     - 0.101
     - 0.9%
   * - accumulator banks
     - 6,126
     - 0.100
     - 0.072
     - 7.4
     - 0.081
     - 0.098
     -
     - 0.179
     - 1.6%
   * - scan paths
     - 2,119
     - 0.029
     - 0.012
     - 0.4
     -
     - 0.041
     -
     - 0.041
     - 0.4%
   * - clock tree
     - 895
     - 1.516
     - 0.922
     - 5.5
     -
     -
     - 2.444
     - 2.444
     - 21.2%
   * - clock gates
     - 81
     - 0.033
     - 0.002
     - 0.0
     -
     -
     - 0.035
     - 0.035
     - 0.3%
   * - not attributed
     - 0
     -
     -
     -
     -
     -
     -
     - 0.000
     -
   * - sum of the units
     - 32,826
     - 6.938
     - 4.565
     - 37.5
     - 3.286
     - 5.775
     - 2.479
     - 11.540
     -
   * - total of the run (report.json), residual
     -
     -
     -
     -
     -
     -
     -
     - 11.540, 0.000
     -

The cells column counts each cell in the unit that takes most of its power, and leaves out the 37,336 fill,
decap and tap cells, which draw nothing in the run. The class totals in the last rows are those of the run:
2.479 mW clock (1.549 internal, 0.924 switching, 0.006 leakage), 3.286 mW sequential (2.875, 0.399, 0.011)
and 5.775 mW combinational (2.513, 3.241, 0.021).

The intersection pipe takes half of the tile, and 3.81 mW of its 5.65 mW lie in the carry-save multipliers
of det, nx, ny, x and y. The clock network comes next at 2.48 mW, and 1.53 mW of that is the pipe's branch,
behind a gate that never closes in the workload. A register on an open clock costs about 2 uW, against 0.24
to 0.32 uW for a word of the buffer halves and 0.058 uW for an accumulator counter behind its gates.

.. list-table:: Clock network of ``vtx_tile``, TT
   :header-rows: 1
   :widths: 36 10 22 16 16

   * - cells
     - count
     - most used
     - total (mW)
     - each (uW)
   * - leaf buffers, 9.1 clock pins each
     - 130
     - BUFx12
     - 1.376
     - 10.58 (6.34 internal)
   * - other tree buffers
     - 402
     - BUFx12
     - 0.563
     - 1.40
   * - dummy loads from the tree builder
     - 306
     - INVx3, BUFx8, INVx2
     - 0.199
     - 0.65
   * - level-balancing delay chains from the tree builder
     - 20
     - BUFx12
     - 0.157
     - 7.86
   * - delay buffers ahead of early gates (flow/tile/cts.tcl)
     - 37
     - BUFx4
     - 0.149
     - 4.02
   * - clock gates
     - 81
     - ICGx1
     - 0.035
     - 0.43

By branch, the pipe gate's branch takes 1.526 mW (225 cells), the trunk ahead of the gates 0.517 mW, the
tree of the ungated registers 0.308 mW, the accumulator groups' branches 0.055 mW, the buffer halves'
branches 0.039 mW and the gates themselves 0.035 mW.

The top
~~~~~~~

.. list-table:: ``vtx_top_eco1`` by unit, TT, mW (leakage in uW)
   :header-rows: 1
   :widths: 30 8 9 9 9 9 9 9 8

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - own cells
     - added
     - total
     - share
   * - link row
     - 1,025
     - 0.305
     - 0.210
     - 0.5
     - 0.516
     -
     - 0.516
     - 0.2%
   * - link receivers and event assembly
     - 1,702
     - 0.757
     - 0.594
     - 2.8
     - 1.354
     -
     - 1.354
     - 0.6%
   * - write FIFOs
     - 11,685
     - 4.528
     - 0.474
     - 17.8
     - 5.020
     -
     - 5.020
     - 2.3%
   * - SRAMs (estimate)
     - 600
     - 8.660
     - 0.111
     - 386.8
     - 9.158
     - 10.000
     - 19.158
     - 8.6%
   * - distributor (sequencer, SRAM ports, bus driver, column bus repeaters)
     - 8,614
     - 1.210
     - 1.299
     - 6.0
     - 2.515
     -
     - 2.515
     - 1.1%
   * - column adders
     - 663
     - 0.165
     - 0.007
     - 1.0
     - 0.172
     -
     - 0.172
     - 0.1%
   * - peak finder
     - 1,158
     - 0.512
     - 0.025
     - 1.9
     - 0.539
     -
     - 0.539
     - 0.2%
   * - candidate output
     - 1,114
     - 0.233
     - 0.010
     - 1.0
     - 0.244
     -
     - 0.244
     - 0.1%
   * - register file, configuration and counters
     - 3,790
     - 0.739
     - 0.005
     - 4.6
     - 0.749
     -
     - 0.749
     - 0.3%
   * - resets
     - 18
     - 0.004
     - 0.000
     - 0.0
     - 0.004
     -
     - 0.004
     - 0.0%
   * - scan paths
     - 1,315
     - 0.060
     - 0.078
     - 1.3
     - 0.139
     -
     - 0.139
     - 0.1%
   * - clock H-tree to the tiles
     - 22
     - 0.134
     - 0.138
     - 0.1
     - 0.272
     -
     - 0.272
     - 0.1%
   * - clock tree of the top's own registers and SRAMs
     - 1,053
     - 4.016
     - 2.878
     - 2.7
     - 6.897
     -
     - 6.897
     - 3.1%
   * - clock root shared by both
     - 3
     - 0.025
     - 0.025
     - 0.0
     - 0.050
     -
     - 0.050
     - 0.0%
   * - clock tree of ``axi_clk``
     - 74
     - 0.123
     - 0.062
     - 0.2
     - 0.185
     -
     - 0.185
     - 0.1%
   * - not attributed
     - 0
     -
     -
     -
     - 0.000
     -
     - 0.000
     -
   * - top's own power
     - 32,836
     - 21.471
     - 5.916
     - 426.7
     - 27.813
     - 10.000
     - 37.813
     - 17.0%
   * - 16 tiles at 11.540 mW (tile run)
     - 16
     -
     -
     -
     -
     - 184.635
     - 184.635
     - 83.0%
   * - sum of the units
     -
     -
     -
     -
     -
     -
     - 222.448
     -
   * - total of the run (report.json), residual
     -
     -
     -
     -
     -
     -
     - 222.448, 0.000
     -

The added column holds what the run puts beside the top's cells: the locked SRAM loads and the tiles at the
power of their own run. The top's own cells split into 7.404 mW clock, 7.573 mW sequential, 3.811 mW
combinational and 9.025 mW of SRAM Liberty power, again the run's own class totals.

Of the top's own 37.8 mW, the SRAMs take 19.2 mW (estimate), the clock tree of the top's registers 6.9 mW
and the write FIFOs 5.0 mW. The top has no clock gates. The FIFOs hold 3,533 registers, 3,400 of them
storage (34 entries of 42 bits for each station link and 16 entries of 34 bits for the stub link). They are
clocked in each cycle and keep their data through a multiplexer, at 1.255 uW a register on average. Shared
out by the registers that each clock cell drives, they also take 4.446 mW of the top's 7.404 mW of clock
network. The H-tree to the tiles is small (0.272 mW for 16 clock pins). The scan paths' 0.139 mW comes
mostly from the repeaters on the tiles' ``scan_in`` nets, which toggle because the testbench drives
``scan_in`` with a changing pattern through all traffic. In the SoC, ``scan_in`` is held in functional mode.

Threshold-voltage flavours
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flavour is the suffix of the cell name: ``_R`` for RVT, ``_L`` for LVT and ``_SL`` for SLVT.

.. list-table:: Cells, area and leakage by flavour, TT
   :header-rows: 1

   * - flavour
     - tile cells
     - tile area (um2)
     - tile leakage (uW)
     - top's own cells
     - top area (um2)
     - top leakage (uW)
   * - RVT
     - 3,094
     - 284.8
     - 0.45
     - 3,180
     - 381.7
     - 0.74
   * - LVT
     - 29,573
     - 4,001.9
     - 34.93
     - 29,588
     - 4,340.4
     - 38.70
   * - SLVT
     - 159
     - 14.6
     - 2.15
     - 65
     - 5.2
     - 0.53
   * - all flavours
     - 32,826
     - 4,301.3
     - 37.53
     - 32,833
     - 4,727.3
     - 39.97

The top's three SRAMs leak 386.8 uW more in their Liberty views (estimate), and the fill, decap and tap
cells (37,336 in the tile, 112,464 in the top) leak nothing in the run. Leakage is 0.3% of the tile's power,
and with the 16 tiles and the SRAMs it comes to 1.03 mW, 0.5% of the block's.

Activity of the workload
~~~~~~~~~~~~~~~~~~~~~~~~

The share of cycles in which a gate is open is the toggle rate of its GCLK pin over that of ``clk`` in the
workload run.

.. list-table:: Clock gates of the tile, share of the cycles open
   :header-rows: 1

   * - gate
     - gates
     - mean
     - least
     - most
   * - buffer halves, inner segments
     - 16
     - 1.26%
     - 1.26%
     - 1.26%
   * - buffer halves, outer segments
     - 16
     - 1.26%
     - 1.26%
     - 1.26%
   * - buffer halves, stubs
     - 16
     - 1.26%
     - 1.26%
     - 1.26%
   * - buffer halves, configuration words
     - 8
     - 1.26%
     - 1.26%
     - 1.26%
   * - accumulator bin groups (12 a bank, two banks)
     - 24
     - 4.13%
     - 3.77%
     - 4.74%
   * - pipe
     - 1
     - 100%
     - 100%
     - 100%

A word's gate opens in the cycle of its write, once in every other frame, and in every cycle of the tile
reset, which is high in 0.57% of the run's cycles. A bin group opens for the votes to its eight bins and for
the four drain cycles in which its bank clears it. The pipe gate closes only in a masked tile, and the
workload masks no tile.

.. list-table:: Registers on the pipe clock, workload run
   :header-rows: 1

   * - unit
     - registers
     - toggles a cycle
   * - sequencer (pair registers)
     - 66
     - 0.229
   * - products det, nx and ny
     - 192
     - 0.361
   * - sign and normalization
     - 119
     - 0.364
   * - reciprocal
     - 188
     - 0.419
   * - coordinate products x and y
     - 212
     - 0.338
   * - delay registers
     - 255
     - 0.362
   * - valid and half bits
     - 24
     - 0.092
   * - fiducial cut and stub match
     - 43
     - 0.283
   * - vote delay
     - 48
     - 0.370
   * - all registers on the pipe clock
     - 1,147
     - 0.351

A toggle is one transition of a register's output. A valid pair is issued in 69.9% of the cycles (the high
share of the pair valid register). In the other 30.1% the sequencer still registers the words of its half,
so the pipe toggles for an invalid pair much as for a valid one.

The SRAMs are enabled as follows in the top's run. Their Liberty power is the clock pin's energy at each
edge whatever ``ce_in`` is, 2.87 mW each at 1.0625 GHz (estimate).

.. list-table:: SRAM enables, workload run
   :header-rows: 1

   * - SRAM
     - ``ce_in`` high
     - ``we_in`` high
     - Liberty internal power (mW)
   * - inner station, 256x34
     - 88.1%
     - 44.0%
     - 2.868
   * - outer station, 256x34
     - 88.1%
     - 44.0%
     - 2.868
   * - stubs, 64x28
     - 22.0%
     - 11.0%
     - 2.864

Recoveries
~~~~~~~~~~

The tables point to the recoveries below. Each figure is an estimate at TT on the same workload, made by
arithmetic on the tables and not by a run, and the block figure counts 16 tiles. Recoveries 1 and 2 share
the cycles of invalid pairs, and recovery 2 shares the pipe's clock branch with recoveries 5 and 6, so the
estimates do not simply add.

.. list-table:: Recoveries (estimates)
   :header-rows: 1
   :widths: 6 42 24 14 14

   * - no.
     - recovery
     - touches
     - per tile (mW)
     - block (mW)
   * - 1
     - hold the tile's pair registers when the issued pair is not valid
     - RTL
     - 1.37
     - 21.9
   * - 2
     - gate each pipe stage with the valid bit of the stage ahead
     - RTL, clock tree
     - 0.89
     - 14.3
   * - 3
     - put the top's write FIFO entries behind clock gates
     - RTL, clock tree
     -
     - 6.4
   * - 4
     - let each buffer half see its lanes only in its own load frame
     - RTL
     - 0.35
     - 5.6
   * - 5
     - build the tile's clock leaves from BUFx8 in place of BUFx12
     - clock tree, sizing
     - 0.31
     - 5.0
   * - 6
     - build the clock trees without dummy loads
     - clock tree
     - 0.20
     - 4.2
   * - 7
     - lower the hold margin at the tile's bus and chain pins
     - constraints, top clock tree
     - up to 0.23
     - up to 3.6
   * - 8
     - gate each SRAM's clock with its ``ce_in``
     - RTL
     -
     - 2.9
   * - 9
     - build the level-balancing delay chains from BUFx4
     - clock tree, sizing
     - 0.08
     - 1.2
   * - 10
     - move LVT cells to RVT
     - threshold voltage
     - at most 0.03
     - at most 0.5

1. In the 30.1% of the cycles without a valid pair, the pipe's logic toggles for nothing. If the sequencer
   held its 64 pair registers in those cycles, the logic of the pipe, the fiducial cut and stub match and
   the vote delay would stay still. Their combinational power is 4.551 mW (1.868 + 0.042 + 0.503 + 1.104 +
   0.035 + 0.002 + 0.992 + 0.005), and 0.301 x 4.551 = 1.37 mW a tile, 21.9 mW for the block. The gain
   follows the workload's share of invalid pairs.
2. A gate for each stage, opened by the valid bit of the stage ahead, stops the 1,147 registers on the pipe
   clock and their branch of the tree in the same cycles. A register's clock pin costs about 1.255 uW, the
   figure of the top's FIFO registers, whose data rarely moves. That gives 0.301 x (1.526 + 1,147 x
   0.001255) = 0.301 x 2.966 = 0.89 mW a tile, 14.3 mW for the block.
3. A FIFO entry is written at most 32 times in 64 cycles across 34 entries, so a gate for each entry would
   be open in under 1.5% of the cycles. Behind such a gate a storage register whose D follows the link costs
   about 0.3 uW, as a word of the tile's buffer halves does. The registers save 3,400 x (1.255 - 0.3) uW =
   3.25 mW. Of the FIFOs' 4.446 mW of clock network, the leaf buffers and dummy loads are 71% (5.288 of the
   top's 7.404 mW), so 3.18 mW would sit behind the gates. Less 84 gates at 0.43 uW (0.04 mW), that is about
   6.4 mW.
4. The 1,742 word registers of the buffer halves take 0.509 mW, where 1,742 gated counters that rarely
   change would take 0.101 mW at 0.058 uW each, so about 0.408 mW is the lanes' data passing their D pins.
   The unit's 0.342 mW of combinational cells are mostly buffers on the same lanes. If each half saw the
   lanes only while it loads, half of these 0.750 mW would be saved. The 136 two-input gates on the lane
   bits cost about 0.028 mW at the tile's mean of 0.21 uW a combinational cell (5.775 mW over 27,824 cells),
   which leaves 0.375 - 0.028 = 0.35 mW a tile, 5.6 mW for the block.
5. The tile's 130 leaf buffers are BUFx12 at 6.34 uW of internal power, each driving 9.1 clock pins on
   average. The top's 524 leaves are BUFx8 at 3.95 uW and drive 10.5. With BUFx8 leaves the tile saves 130 x
   2.39 uW = 0.31 mW, 5.0 mW for the block. The change is in the tile's list of clock buffers
   (flow/tile/settings.tcl), and the skew must be checked again.
6. The tree builder adds dummy loads to even out its leaves, 306 in a tile at 0.199 mW and 411 in the top at
   1.004 mW, counting their internal power alone. That gives 16 x 0.199 + 1.004 = 4.2 mW for the block, plus
   the switching of their input pins, which is not counted here. The builder's ``-dont_use_dummy_load``
   leaves them out, and the skew must then be checked again.
7. The 715 hold buffers on the tile's bus and chain paths take 0.225 mW a tile, 3.6 mW for the block. They
   meet the extra 125 ps of hold margin that the tile's SDC asks at those pins for the clock skew of up to
   100 ps between tile rows 1 and 2 (specification, section Hold across the neighbour skew). A smaller skew
   there in the top's tree would let the margin shrink, and 3.6 mW is the bound.
8. In the SRAM views, a gate on each SRAM's clock, opened by its ``ce_in``, removes the clock energy of the
   idle cycles. That is 2 x (1 - 0.881) x 2.868 + (1 - 0.220) x 2.864 = 2.92 mW. This rests on the
   typical-only views, which may not model an idle SRAM as the real macro draws. The locked 10 mW is not
   touched.
9. The tree builder's 20 level-balancing buffers are BUFx12 at 7.86 uW, while the 37 BUFx4 ahead of early
   gates take 4.02 uW. As BUFx4 they would save 20 x 3.84 uW = 0.08 mW a tile, 1.2 mW for the block, if the
   same number of BUFx4 gives the delay.
10. LVT cells leak 8.7 nW/um2 and RVT cells 1.6 nW/um2 in the tile. Moving all LVT cells to RVT would save
    at most 0.82 x 34.93 uW = 0.029 mW a tile and 0.82 x 38.70 uW = 0.032 mW in the top's own cells, 0.49 mW
    in all. Timing would not allow most of it, so the flavours are best left as they are.
