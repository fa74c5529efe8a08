Trial synthesis and the choice of RADIAL_BINS
=============================================

The tile was synthesized with the project's own script (flow/tile/synth.tcl: read_slang, flat synthesis,
Kogge-Stone adders, abc mapped for delay at 941 ps on the LVT SS Liberty) at four values of ``RADIAL_BINS``,
with nothing else changed. Figures are from ``stat`` on the mapped netlist, before scan, clock tree and
repair.

.. list-table::
   :header-rows: 1

   * - ``RADIAL_BINS``
     - bins
     - cells
     - flops
     - clock gates
     - area (um2)
   * - 12
     - 96
     - 26,233
     - 4,026
     - 81
     - 3,282
   * - 14
     - 112
     - 27,514
     - 4,186
     - 85
     - 3,416
   * - 15
     - 120
     - 27,773
     - 4,266
     - 87
     - 3,473
   * - 16
     - 128
     - 27,556
     - 4,346
     - 89
     - 3,486

The bins move the tile's size much less than the plan expected. Each radial row adds 16 counters of 5 bits
and their incrementers, about 80 flops and 300 cells, while the intersection pipe, the buffers and the
selection stay the same. The count between 14 and 16 is within the noise of abc's mapping (16 came out
below 15). We set ``RADIAL_BINS`` to 12, which gives 26,233 cells, the nearest to the planned 26,000 a tile.
At 16 the tile would be 6% over the estimate and well within the locked ceiling of 52,000.

Final RTL
---------

The accumulator's drain read was later rebuilt as a mux tree for timing (runs/02_tile_placement.rst), and the
sweep was repeated on that RTL with the same script.

.. list-table::
   :header-rows: 1

   * - ``RADIAL_BINS``
     - cells
     - flops
     - area (um2)
   * - 12
     - 29,174
     - 4,026
     - 3,596
   * - 14
     - 30,467
     - 4,186
     - 3,738
   * - 16
     - 31,600
     - 4,346
     - 3,866

``RADIAL_BINS`` stays at 12, still the nearest to the estimate, but the tile is now 12% over the planned
26,000 cells, and no value in the range reaches it. The difference lies in the intersection pipe, which is
about 16 stages of carry-save multipliers, a five-stage reciprocal and wide pipeline registers, rather
than in the histogram. The design was neither shrunk nor padded to meet the estimate.

Top
---

The top's own logic synthesized to 28,775 cells with 5,593 flops, SRAMs included (flow/top/synth.tcl, the
tile as a black box), against an estimate of 15,000 cells plus about 2,300 FIFO flops. About 3,400 of the
flops are FIFO storage, since each entry carries its 8-bit SRAM address with its data. The top is under its
locked planned size of 30,000 cells.
