Guadalope-VTX interface
=======================

This is what is seen at the ports and registers of ``vtx_top``, and at the ports of the hardened tile
``vtx_tile``. The function behind them is given in the Guadalope-VTX specification.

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

Once one half of a write is accepted, the slave holds it and takes no second copy of that half until the
write is complete. Neither half of a new write is accepted while ``bvalid`` is high, and no read address is
accepted while ``rvalid`` is high. ``bvalid`` rises on the edge that completes a write and ``rvalid`` on the
edge that accepts a read, so the master can take the response on the next ``s_axi_aclk`` edge. A read
returns the register as it stands just before the ``s_axi_aclk`` edge that accepts its address, so a write
or a count that takes effect on that edge is not seen by it.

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
   * - 0x5C
     - ``PEAKS_DROPPED``
     - RO
     - 0
     - 32-bit sum, over distributed events, of the peaks that were not sent because four were kept
       (release 1.1)

Unused bits read 0. Fields not listed in a staged register are not stored. The reset values give an open
cut, the widest windows, ``x_origin`` = 0 with ``r_shift`` = 6 and ``y_origin`` = -256 (0xF00) with
``t_shift`` = 6. Counters wrap at 2^32.

Release 1.0 lacks ``PEAKS_DROPPED``: there 0x5C is unmapped, so a read returns 0 with SLVERR. In both
releases a write to 0x5C gets SLVERR and has no effect. An event with P peaks adds P - 4 to
``PEAKS_DROPPED`` when P is above 4, and nothing otherwise, so an event with five peaks adds 1 and one with
exactly four adds 0. Only peaks of a distributed event count, so a dropped event adds nothing, and a masked
tile counts only through the histogram that it leaves.

Colliding requests
------------------

Edges are counted on ``clk``, and every other ``clk`` edge is also an ``s_axi_aclk`` edge. A write takes
effect on edge E, the edge that accepts the second half of it. A read is accepted on edge A. R is the
first ``clk`` edge that samples ``rst_n`` high and L the first that samples it low. The core leaves reset
on edge R + 1, and the frame starts at which a commit or an event can be taken fall on edges
S = R + 65 + 64m (m = 0, 1, ...). The active set changes only on a frame start. When R is an
``s_axi_aclk`` edge, frame starts fall between ``s_axi_aclk`` edges, and otherwise they coincide with them.

Register requests
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two writes to one register, back to back, with address and data in either order
     - Each takes effect on its own edge E, the first before the second, and the second replaces the
       byte lanes in which its ``wstrb`` bits are set. The second write waits until the first one's
       response has been taken.
   * - read and write of one register accepted on the same edge
     - The read returns the value before the write. Each response is the one that the request would get
       alone, so ``ID`` gives SLVERR to the write and OKAY to the read, and ``CTRL`` the reverse.
   * - write to ``ID``, ``STATUS``, a counter, or an unmapped address
     - no effect, response SLVERR
   * - read of ``CTRL`` or an unmapped address
     - data 0, response SLVERR

Commit
~~~~~~

A commit is pending from the edge after its ``COMMIT`` write takes effect up to and including the frame
start that takes it, and ``STATUS.COMMIT_PENDING`` reads 1 for reads accepted on those edges.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``COMMIT`` on edge E, next frame start S
     - Taken at S if E < S and at S + 64 if E = S. The set becomes active on the frame start that takes it,
       and the event distributed in that frame uses it.
   * - ``COMMIT`` while a commit is pending
     - no second commit, response OKAY
   * - two ``COMMIT`` writes back to back
     - one commit, because the second finds the first pending
   * - write to a staged register while a commit is pending
     - no effect, response SLVERR. A write that takes effect on the frame start that takes the commit is
       still refused, and one on a later edge is accepted.

For example, when frame starts coincide with ``s_axi_aclk`` edges, a ``COMMIT`` accepted on S - 2 is taken
at S, while one accepted on S or S + 2 waits for S + 64. When they fall between them, one accepted on S - 1
is taken at S and one on S + 1 waits.

Event buffer
~~~~~~~~~~~~

Frame cycle f of the frame that starts on S begins on edge S + f. A station SRAM takes one word from its
write FIFO, oldest first, in each cycle that begins on an edge S + 2n (the even frame cycles), and the stub
SRAM in each cycle that begins on an edge S + 2n + 1. These are the write cycles.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - link word sampled on edge e, taken into its write FIFO
     - The word is written in the first write cycle of its SRAM that begins on e + 3 or later and follows
       the write cycles of the older words in its FIFO.
   * - link word sampled on edge e, write FIFO filling up
     - The word is refused and counted (rule 4 of Event assembly in the specification) if 34 older words of
       its link (16 on the stub link) are in the FIFO with write cycles that begin on e + 2 or later.
   * - oldest accepted event, frame start S
     - S takes the event if the end marker that closes it was sampled on S - 5 or earlier and every word for
       its slot has a write cycle that begins on S - 2 or earlier. The last write cycle that still serves is
       therefore frame cycle 62 of the frame before S for a station SRAM and frame cycle 61 for the stub
       SRAM. Otherwise the event waits for a later frame start. The words for its slot are its own and any
       that a dropped event left in a FIFO for the same slot.

For example, with empty FIFOs, an event whose last inner segment comes with the closing end marker on S - 5
has that segment written in frame cycle 62 and is taken at S. An event whose last stub comes with that
marker has the stub written in frame cycle 63 and waits for S + 64.

Counters
~~~~~~~~

Each count lands on a counter on a fixed edge after its cause at the pins. A read accepted on edge A
returns the counts that landed before A.

.. list-table::
   :header-rows: 1

   * - counter
     - a count lands on edge
   * - ``EVENTS_ACCEPTED``, ``EVENTS_DROPPED``
     - c + 4 when the end marker sampled on edge c closes the event, t0 + 35 when the window closes it
       (t0 as in rule 1 of Event assembly in the specification)
   * - ``WORDS_DROPPED_INNER``, ``WORDS_DROPPED_OUTER``, ``WORDS_DROPPED_STUB``
     - c + 3 for a dropped word sampled on edge c
   * - ``CANDIDATES_SENT``
     - k + 1 for a word with ``cand_valid`` high that the receiver takes on edge k
   * - ``SATURATED_VOTES``, ``PEAKS_DROPPED``
     - F - 1, where the receiver takes the event's first candidate word on edge F; both add the event's
       whole figure on that one edge

``CTRL.CLEAR`` on edge E clears every counter on edges E + 1 and E + 2, and the clear wins over a count
that lands on those edges. A counter read accepted on E therefore returns the count before the clear, one
accepted on E + 2 returns 0, and later reads return the counts that landed from E + 3 on.

For example, an event with seven peaks whose first candidate word is taken on F adds 3 to
``PEAKS_DROPPED`` on F - 1. A ``CLEAR`` on F - 2 or F - 3 loses those 3, because the clear wins on F - 1,
while a ``CLEAR`` on F - 4 leaves the counter at 3 from F - 1 on. A read accepted on F - 1 returns the value
before the 3 are added, and any later read includes them.

Resets
~~~~~~

The register interface stays in service through a core reset.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_n`` asserted, first sampled low on L
     - ``STATUS.CORE_RESET`` reads 1 and every counter reads 0 for reads accepted on L + 2 up to R + 1. A
       frame start on L or L + 1 still takes a pending commit. On the first ``s_axi_aclk`` edge C at or after
       L + 2, a pending commit is cancelled, and the active set is back at its reset values. A staged-register
       write that takes effect on C is still refused. A ``COMMIT`` accepted on C or later stays pending.
       Staged registers keep their values and can be read and written.
   * - ``rst_n`` released, first sampled high on R
     - A read accepted on R + 1 still sees ``CORE_RESET`` at 1, and one on R + 2 sees 0. A pending commit is
       taken at the first frame start, R + 65.
   * - ``s_axi_aresetn`` asserted, first sampled low on ``s_axi_aclk`` edge a
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall
       with the pin, through gates and without waiting for a clock edge, and stay low while it is low. No
       request is accepted on edge a or later until the release, and a write or read response that was
       waiting for ``bready`` or ``rready`` is withdrawn. A pending commit is still taken at a frame start on or before edge a + 2 and cancelled
       at a later one. The active set keeps its values.
   * - ``s_axi_aresetn`` released, first sampled high on ``s_axi_aclk`` edge b
     - The five handshake outputs stay low on edges b and b + 1. The first write or read is accepted on
       b + 2 at the earliest and behaves as on any later edge. A read of a staged register there
       returns its reset value, while the counters, which the core domain holds, keep their counts. A
       ``COMMIT`` there is taken at the next frame start.

``PEAKS_DROPPED`` restarts from 0 after a core reset like the other counters, and an event whose candidate
words had not all been sent when the reset started adds nothing to it.

Bench run ``registers`` places requests on the edges next to each boundary in these tables.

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
