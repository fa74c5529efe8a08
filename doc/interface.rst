Guadalope-VTX interface
=======================

This is what is seen at the ports and registers of ``vtx_top``, and at the ports of the hardened tile
``vtx_tile``. The function behind them is given in the specification (doc/specification.rst).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, asserted low, at least 16 cycles
   * - ``link_inner_valid``, ``link_inner_data``, ``link_inner_end``
     - in
     - 1, 34, 1
     - ``clk``
     - inner-station segments, 425 ps input delay
   * - ``link_outer_valid``, ``link_outer_data``, ``link_outer_end``
     - in
     - 1, 34, 1
     - ``clk``
     - outer-station segments, 425 ps input delay
   * - ``link_stub_valid``, ``link_stub_data``, ``link_stub_end``
     - in
     - 1, 28, 1
     - ``clk``
     - track stubs, 425 ps input delay
   * - ``cand_valid``, ``cand_data``, ``cand_last``
     - out
     - 1, 24, 1
     - ``clk``
     - vertex candidates, 375 ps output delay
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register interface clock, ``clk`` / 2
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - register interface reset, asserted low, at least 8 cycles
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, in, out
     - 8, 3, 1, 1
     - ``axi_clk``
     - write address; ``awprot`` is ignored
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - write response
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, in, out
     - 8, 3, 1, 1
     - ``axi_clk``
     - read address; ``arprot`` is ignored
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     -
     - scan chains 0 to 63 run through the tiles (tile 4 x row + column has chains 4t to 4t + 3), 64 to 71
       through the top

AXI4-Lite
---------

The register interface is AXI4-Lite with 32-bit data and 8-bit byte addresses. The slave takes one write and
one read at a time. A write needs both its address and its data, in either order, and takes effect in the
cycle in which the second of the two is accepted. Byte lanes whose ``wstrb`` bit is low keep their value.
``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2). Address bits [1:0] are ignored.

Registers
---------

Staged registers are written by software and become active together at the frame start after a commit.
Reads of a staged register return the staged value.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x56545831
     - constant
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``COMMIT``: 1 requests a commit; bit 8 ``CLEAR``: 1 clears every counter. Reads return 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``COMMIT_PENDING``; bit 1 ``CORE_RESET`` (the core is in reset)
   * - 0x10
     - ``CUT_X``
     - RW staged
     - 0x07FF_0800
     - [11:0] ``x_min``, [27:16] ``x_max``, 12-bit signed
   * - 0x14
     - ``CUT_Y``
     - RW staged
     - 0x07FF_0800
     - [11:0] ``y_min``, [27:16] ``y_max``, 12-bit signed
   * - 0x18
     - ``WINDOW``
     - RW staged
     - 0x0000_FFFF
     - [7:0] ``win_x``, [15:8] ``win_y``, [17:16] ``seg_qmin``, [23:20] ``stub_qmin``
   * - 0x1C
     - ``BINMAP``
     - RW staged
     - 0x6F00_6000
     - [11:0] ``x_origin``, [15:12] ``r_shift``, [27:16] ``y_origin``, [31:28] ``t_shift``
   * - 0x20
     - ``TILE_MASK``
     - RW staged
     - 0
     - [15:0] one bit per tile, 4 x row + column; 1 masks the tile
   * - 0x24
     - ``PEAK``
     - RW staged
     - 1
     - [8:0] ``threshold``
   * - 0x40
     - ``EVENTS_ACCEPTED``
     - RO
     - 0
     - 32-bit counter
   * - 0x44
     - ``EVENTS_DROPPED``
     - RO
     - 0
     - 32-bit counter
   * - 0x48
     - ``WORDS_DROPPED_INNER``
     - RO
     - 0
     - 32-bit counter
   * - 0x4C
     - ``WORDS_DROPPED_OUTER``
     - RO
     - 0
     - 32-bit counter
   * - 0x50
     - ``WORDS_DROPPED_STUB``
     - RO
     - 0
     - 32-bit counter
   * - 0x54
     - ``CANDIDATES_SENT``
     - RO
     - 0
     - 32-bit counter of words with ``cand_valid`` high
   * - 0x58
     - ``SATURATED_VOTES``
     - RO
     - 0
     - 32-bit sum of every tile's lost votes, added when an event's histogram reaches the top

Unused bits read 0. Fields not listed in a staged register are not stored. The reset values give an open
cut, the widest windows, ``x_origin`` = 0 with ``r_shift`` = 6 and ``y_origin`` = -256 (0xF00) with
``t_shift`` = 6. Counters wrap at 2^32.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read and write of one register accepted in the same cycle
     - the read returns the value before the write
   * - write to a staged register while ``COMMIT_PENDING`` is set
     - no effect, response SLVERR; software waits for ``COMMIT_PENDING`` to clear
   * - write to ``ID``, ``STATUS``, a counter, or an unmapped address
     - no effect, response SLVERR
   * - read of ``CTRL`` or an unmapped address
     - data 0, response SLVERR
   * - ``COMMIT`` while a commit is pending
     - no second commit; response OKAY
   * - commit pending at a frame start
     - the staged set becomes active in that cycle and the event distributed in that frame uses it, then
       ``COMMIT_PENDING`` clears
   * - counter increment and ``CLEAR`` in the same core cycle
     - the clear wins and the counter reads 0
   * - counter read while the counter counts
     - the order is free: the value is the count at one core edge between the read's address handshake and
       its data
   * - ``s_axi_aresetn`` while a commit is pending
     - the commit is cancelled, the staged registers return to reset values
   * - ``rst_n`` while a commit is pending
     - the commit is cancelled and the active set returns to reset values; the staged registers keep theirs
   * - register reads while ``rst_n`` is low
     - counters read 0 and ``STATUS.CORE_RESET`` reads 1; staged registers can be read and written, but a
       commit stays pending until the core is out of reset

Tile ports
----------

``vtx_tile`` is one hardened block, placed 16 times. The bus enters on the south edge and leaves on the
north edge at the same x positions; the chain enters on the north edge and leaves on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, pin at the tile centre
   * - ``tile_id``
     - in
     - 4
     - ``{row, column}``, tied at the top
   * - ``bus_frame_in``, ``bus_reset_in``
     - in
     - 1, 1
     - frame marker, synchronous tile reset
   * - ``bus_a_valid_in``, ``bus_a_index_in``, ``bus_a_data_in``
     - in
     - 1, 5, 34
     - lane A: inner segments
   * - ``bus_b_valid_in``, ``bus_b_kind_in``, ``bus_b_index_in``, ``bus_b_data_in``
     - in
     - 1, 2, 3, 34
     - lane B: kind 1 outer segment, 2 stub (in ``data[27:0]``), 3 configuration
   * - ``bus_*_out``
     - out
     -
     - the same fields, registered once
   * - ``chain_marker_in``, ``chain_sum0_in``, ``chain_sum1_in``, ``chain_sat_in``
     - in
     - 1, 7, 7, 9
     - reduction chain from the tile to the north
   * - ``chain_*_out``
     - out
     -
     - the chain with this tile's bins added, registered
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test
