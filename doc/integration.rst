Guadalope-VTX integration notes
===============================

Guadalope-VTX is delivered as one hard macro, ``vtx_top``: a 4 x 4 array of the hardened tile ``vtx_tile``
above a control strip with three SRAMs, fed by three links on its north edge and sending candidates and
its AXI4-Lite register interface out on its south edge. The ports and registers are described in
doc/interface.rst and the function in doc/specification.rst.

Rules and budgets are given in each section. Measured figures are collected in one table under Figures,
each with the run that made it.

Outline
-------

The tile is sized so that its routed cells fill 57% of its core, which is the outline less one 0.27 um row
on every side. The top's outline follows from the tile by the arithmetic of flow/top/floorplan.tcl below,
and the release build's top (top run 37, and top run 38 from it) was built on it. Top runs 39 and 41,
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
     - ``clk`` 10.6 to 11.0 fF and ``s_axi_aclk`` 6.2 to 6.3 fF (Liberty views of top run 41, SS to FF)
   * - shift mode
     - 100 MHz (10 ns) on both clock pins, in phase, with the same 20 ps allowance between them

The port budgets count from the block's mean clock arrival (see Port budgets). To use them, the SoC
balances the clock at its registers that exchange data with the block to the block's insertion delay.

The Liberty views give each clock pin a minimum and a maximum clock tree path: the earliest and the latest
clock arrival at any register inside the block, at nominal delay from an ideal edge at the pin, over the
clock pins of the top's registers and SRAMs and the tiles' registers (a tile's clock pin plus its own
tree). For top run 41, rising edges:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` (5,400 sinks)
     - ``s_axi_aclk`` (212 sinks)
   * - SS
     - 466.7 to 577.3 ps
     - 534.9 to 580.8 ps
   * - TT
     - 356.0 to 432.1 ps
     - 396.6 to 430.7 ps
   * - FF
     - 290.8 to 347.3 ps
     - 314.1 to 341.3 ps

``write_timing_model`` writes one end of ``clk`` from the tiles' clock pins alone, without the tiles' own
trees (210.9 ps in place of 466.7 ps for the SS minimum of run 41, and 175.9 ps in place of 353.6 ps for
the FF maximum of run 39), so flow/top/liberty.tcl writes these paths as it measures them
(runs/21_make_signoff_top_run_41.rst). The tile's views keep the values of ``write_timing_model``: the
tile holds no hardened block, and its paths were not measured in this way.

Resets
------

Both resets are asserted low. The specification (section Resets) and doc/interface.rst set these lengths:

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

- Each reset passes through two plain flops in its own domain before any logic uses it. Its assertion and
  its release therefore take effect on a clock edge, and the pin has no recovery or removal check. The
  clocks must run during a reset. The SDC gives ``rst_n`` half a period of input delay (470.588 ps) and
  ``s_axi_aresetn`` the AXI4-Lite budget.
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
     - 767 to 769
     - the top's ``clk`` flops
   * - 71
     - 212
     - the register interface's ``axi_clk`` flops

- There are 72 chains on ``scan_in[71:0]`` and ``scan_out[71:0]``, holding all 70,009 flops. No chain
  holds more than 1,200 flops, and no chain mixes ``clk`` and ``axi_clk``. Chains 0 to 70 arrive
  inverted at ``scan_out``, and chain 71 does not. A full load takes 1,007 shift cycles.
- Shift holds ``scan_en`` = 1 and ``test_mode`` = 1, with 100 MHz on both clock pins. ``scan_en`` also
  opens every clock gate. In functional mode both pins are held at 0, and ``scan_in`` carries no data.
- The chain lengths, the inversion and the flush of every chain come from the top's scan flush on the
  netlist of top run 38 with that of tile run 36.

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
       include the block's own 5% on-chip variation. Each output has one arc, from its longest path.
   * - Liberty for hold, SS, TT and FF
     - build/views/vtx_top_slow_min.lib, vtx_top_typical_min.lib, vtx_top_fast_min.lib
     - ``make views``
     - Written by the same session as the view of the corner: the same view, library
       ``vtx_top_CORNER_min``, with each clock-to-output arc moved earlier to the output's shortest path
       (by up to 161.9 ps at SS and 80.5 ps at FF in top run 41). Read it beside the
       view of the corner with ``read_liberty -min``, so that hold at the outputs is timed from the
       shortest path; OpenSTA holds one arc between two pins, so one file cannot carry both. Read so,
       the views agree with the routed top within 2.7 ps (SS) and 1.6 ps (FF) at every port
       (``make own-top-view-compare``, top run 41, runs/21_make_signoff_top_run_41.rst).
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

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO on the routed top: the register ``PEAKS_DROPPED`` at
0x5C (doc/interface.rst). Release 1.0 lacks it, and there a read of 0x5C returns 0 with SLVERR. The ECO
adds cells to the control strip only. The outline, the pins and their order, the tiles, the clock trees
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

These are measured figures. "top 41" is top run 41 and its whole sign-off run in the clean ``make
signoff`` of runs/21_make_signoff_top_run_41.rst, whose views are committed; it read the views and GDS of
tile run 36. The release build of release 1.0 (runs/22_release_build_1_0.rst) rebuilt both, with equal
databases and views and the same sign-off figures. "top 39" and "top 38" are earlier tops on the same outline (runs/19_views_by_transition.rst,
runs/18_top_run_38.rst). "tile 36" is tile run 36 and its whole sign-off run. The README lists what is
open.

.. list-table::
   :header-rows: 1
   :widths: 30 46 10 14

   * - figure
     - value
     - run
     - note
   * - die of ``vtx_top`` as routed
     - 383.130 x 439.020 um (168,201.7 um2)
     - top 38
     -
   * - insertion delay of ``clk`` (mean register arrival), SS / TT / FF
     - 574.2 / 425.9 / 340.1 ps
     - top 41
     - estimate
   * - insertion delay of ``axi_clk``, SS / TT / FF
     - 591.7 / 435.4 / 343.1 ps
     - top 41
     - estimate
   * - tile clock pins (mean register arrival in each tile), SS / FF
     - 531.9 to 540.6 ps / 329.2 to 337.4 ps
     - top 41, flat
     -
   * - skew across the array, SS / FF
     - 38.5 / 32.5 ps (29.8 / 24.3 ps of it inside a tile)
     - top 41, flat
     -
   * - worst clock slew
     - 44.3 ps (limit 60 ps at TT)
     - top 41
     -
   * - port skew at the port registers of ``clk``, SS / TT / FF
     - 22.5 / 15.7 / 13.1 ps against 47.1 ps (``axi_clk`` 29.5 / 21.7 / 17.1 ps against 94.1 ps)
     - top 41
     -
   * - setup at SS, hold at FF
     - +39.4 ps, +9.0 ps
     - top 41
     - estimate
   * - power at TT, 0.70 V, sustained workload
     - 222.3 mW: 16 tiles of 11.54 mW and 37.7 mW for the top's own cells and SRAMs
     - top 41, tile 36
     - estimate
   * - current per rail
     - 318 mA in ``VDD`` and the same in ``VSS`` (222.3 mW / 0.70 V), static
     - top 41, tile 36
     - estimate
   * - IR drop inside a tile
     - VDD 0.36% (2.5 mV), VSS 0.43% (3.0 mV), against 0.5%
     - tile 36
     -
   * - IR drop of the top
     - VDD 2.02% (14.2 mV, at the inner station SRAM), VSS 2.12% (14.9 mV, at the outer station SRAM),
       against 2.5%
     - top 41
     - estimate
   * - IR drop per rail in total
     - VDD 2.38%, VSS 2.55%, against 3% (the two levels added)
     - top 41, tile 36
     - estimate
   * - feed points
     - 225 VDD and 201 VSS points (75 and 67 pads)
     - top 39
     -
   * - scan chains
     - 64 of 1,005 to 1,007 flops, 7 of 767 to 769, 1 of 212; 70,009 flops
     - top 41
     -
   * - cells
     - top's own logic 28,758 synthesized with the SRAMs; tile 29,174 synthesized, 4,301.3 um2 routed
     - top 41, tile 36
     -
   * - shortest clock-to-output of the routed top, SS / FF, for hold (from the clock pin, ideal edge)
     - ``cand_*`` 628.8 / 368.0 ps, ``s_axi_*`` outputs 654.5 / 372.8 ps
     - top 38
     - estimate

The platform's SRAM Liberty views exist at the typical corner only. Every figure that rests on them is
therefore an estimate, and is marked so above:

- the top's timing at SS and FF on paths through an SRAM, and so the slacks of the top;
- the insertion delays of the top, whose trees also drive the SRAM clock pins;
- the Liberty views of the top at SS and FF;
- the power, the current per rail and the IR drop of the top. The SRAMs count only with their Liberty
  power plus the locked 4 mW (256x34) and 2 mW (64x28) each.

The tile holds no SRAM, so its own figures do not depend on these views.
