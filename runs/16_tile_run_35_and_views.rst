Tile run 35 and the timing views
================================

Tile run 34 missed setup by 179.2 ps and the slew limit on 33 pins, both caused by the fanout limit that
its ECO had added, and its cells filled 57.59% of the core. Tile run 35 (scripts of commit bf1badf,
8 threads) changes three things.

- The outline rounds the core down to whole rows, from the growth measured on runs 30 and 34 (1.200 and
  1.203, so 1.20): 3,596.4 x 1.20 / 0.57 = 7,571 um2, an 87.01 um square, gives 322 rows (86.94 um) and
  a tile of 87.48 um (7,652.8 um2). Rounding up would give 87.75 um and miss the die-area goal.
- The design repair after global placement keeps 20% slew and 10% capacitance margin. In run 30 it had
  left one BUFx10 with 87 loads that met the limit on estimated wires and missed it by 16 ps at FF once
  extracted. With the margin the repair splits that net at placement (``Found 1 slew violations``,
  ``Inserted 2 buffers in 1 nets``), and the later timing repairs see the split.
- The ECO has no fanout limit. Its slew repair on the extracted wires found nothing to do, and its setup
  repair found no violation.

Results
-------

The whole sign-off run of tile run 35, without ``--record``, passed every check but ``record``, whose
stored figures were still those of run 34 (``setup_slack_ns: 0.015557, recorded as -0.17924``)::

    figures: die_area_um2=7652.8 core_area_um2=7558.6 cell_area_um2=4301.3 setup_slack_ns=0.015557 hold_slack_ns=0.002108
    PASS  ir  drop/VDD 0.35714 % (at most 0.5); drop/VSS 0.42771 % (at most 0.5)
    SIGNOFF FAIL vtx_tile (not signed off): 29 passed; failed: record

``make own-tile-area`` on the ECO database::

    cells 32826, 4301.3 um2, taps 33.0 um2
    PASS hold_buffer_area 4.78% 8.00%
    PASS slvt_share 0.48% 28.00%
    PASS utilization 56.91% 56.50% to 57.50%

.. list-table::
   :header-rows: 1

   * - figure
     - tile run 34
     - tile run 35
   * - die
     - 87.21 um, 7,605.6 um2
     - 87.48 um, 7,652.8 um2 (goal 7,653)
   * - setup at SS, hold at FF (sign-off)
     - -179.2 ps (6 endpoints), +8.6 ps
     - +15.6 ps, +2.1 ps
   * - slew over 320 ps
     - 33 pins at SS
     - none
   * - global route usage M2 / M3, overflow
     - 40.4% / 38.6%, 0 (run 30)
     - 39.6% / 38.3%, 0
   * - hold buffers, their area, SLVT share
     - 2,971, 5.01%, 0.51%
     - 2,818, 4.78%, 0.48%
   * - cell area, utilization
     - 4,326.1 um2, 57.59%
     - 4,301.3 um2, 56.91%
   * - static drop VDD / VSS
     - pass / pass
     - 0.36% / 0.43%
   * - detailed route, ECO (s, 8 threads)
     - -
     - 1,676, 1,732

Hold at FF is +2.1 ps in the tile alone, against +8.6 ps in run 34. Flat timing of the top reads the tile
with its neighbours, and a few picoseconds may be lost there, so the flat run at FF decides it.

Timing views and flat timing
----------------------------

The views of the tile differed from flat timing by up to 63.4 ps (setup) and 51.2 ps (hold) at SS, the
views being optimistic (runs/13_own_checks_fail.rst). Reports of one chain hop between tiles (2,2) and
(2,1) at SS, top run 31 with tile run 34, show where. The launch side is not the cause: through the view
the data reaches the output pin no earlier than in the flat path. The capture side is. Flat timing derates
the capture tile's own clock tree late (273.1 ps early in the launching tile, 308.8 ps late in the
capturing one) and its input path early, while the view's hold value, 180.6 ps, held both at nominal delay.

The cause is that ``write_timing_model`` leaves ``set_timing_derate`` out. The tile's slow view written
with the SDC's derates and written after ``unset_timing_derate`` are the same file, byte for byte. The
level above derates a view's delay arcs itself, but no level derates its check arcs.

``add_own_variation`` in flow/common/timing_view.tcl now moves every input's setup and hold values by the
slack that the derates take from that input with an ideal launch, measured in the session that writes the
view. On the tile at SS that is up to 47.8 ps (setup) and 20.8 ps (hold) for 113 inputs. On the same data
(tile run 34 on top run 31), the comparison went from 63.4 / 51.2 ps to 43.5 / 32.0 ps at SS. The rest is
not traced to the end. Part of it is the slew at the tile's pins, which the views' scalar check values
cannot follow: with 36 ps on ``clk`` instead of an ideal edge, both the hold value and the clock-to-output
arc rise by about 11 ps, which cancels between tiles but not between the top's registers and a tile.

The top's own view was read back against the routed top in the same way (``VIEW_LEVEL=top``, ``make
own-top-view-compare``), with the port budgets counted from the ideal clock edge in both analyses, since
the view has no registers to count from. With its inputs shifted as above, top run 31's slow view agrees
within 3 ps at every link and AXI4-Lite input. At the outputs setup agrees within 10 ps, but hold reads
25 to 32 ps better through the view at the data outputs and up to 194.5 ps better at the AXI4-Lite ready
outputs (``s_axi_awready``: 907.4 ps through the view, 712.9 ps routed). ``write_timing_model`` writes one
arc for each output, from its longest path, and the hold check uses the same arc. ``s_axi_awready`` is
``~axi_reset & ~address_held & ~s_axi_bvalid``, whose fastest source is 190 ps quicker than its slowest.
The integration notes give the shortest clock-to-output times of the routed top for hold.

Not run
-------

The tile's scan flush, flat timing and the view comparison on tile run 35 run in the release build
(runs/17_release_build.rst). The view comparisons above were measured on the data of tile run 34 and top
run 31 only.
