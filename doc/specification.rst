Guadalope-VTX specification
===========================

Guadalope-VTX is the displaced-vertex finder of a muon trigger processor. For every bunch crossing it
intersects each of up to 32 inner-station segments with each of up to 32 outer-station segments, keeps the
crossings that lie inside a fiducial region and near one of up to eight track stubs, and votes them into a
histogram of 8 x ``RADIAL_BINS`` bins. Local maxima of the histogram leave the block as vertex candidates.
Crossings are time-multiplexed over three boards, so the block takes one event every 64 cycles of its
1.0625 GHz core clock. It is built in ASAP7.

The work is spread over a 4 x 4 array of one hardened tile (``vtx_tile``). Tile (i,j), with row i counted
from the south, takes the 64 pairs of inner group i (inner segments 8i to 8i+7) and outer group j (outer
segments 8j to 8j+7), one pair per cycle, so the 16 tiles cover all 1,024 pairs of an event in exactly one
64-cycle frame. The top (``vtx_top``) receives the links, buffers eight events in three SRAMs, feeds the
columns, adds the tiles' histograms and finds the peaks.

Ports, registers and the outcome of colliding requests are given in the Guadalope-VTX interface
document. This document gives the function, the timing of the frame, the resets, and the
floorplan and budgets that the implementation follows.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk``
     - 941.176 ps (1.0625 GHz), timed at SS, 0.63 V, 100 C
   * - register interface clock ``axi_clk`` on port ``s_axi_aclk``
     - ``clk`` divided by two, 1.882353 ns, rising edges aligned with every other rising edge of ``clk``
   * - clock skew between ``clk`` and ``s_axi_aclk`` at the pins
     - at most 20 ps either way, supplied by the SoC
   * - frame
     - 64 ``clk`` cycles, frame cycle ``fc`` = 0 to 63
   * - ``RADIAL_BINS`` (package ``vtx_pkg``)
     - 12 to 16, set to 12 from the trial synthesis (runs/); bins per tile and per histogram are 8 x
       ``RADIAL_BINS``, 96 in all
   * - scan shift
     - 100 MHz on both clock ports with ``scan_en`` = 1 and ``test_mode`` = 1
   * - planned size
     - The tile has about 29,000 cells at ``RADIAL_BINS`` = 12, and the top's own logic about 29,000
       with its SRAMs. The plan estimated 26,000 and 15,000. The reasons are in the run record "Trial
       synthesis and the choice of RADIAL_BINS" (runs/). The tile came to 26,233 cells at first and to
       29,174 once the accumulator's drain read was rebuilt as a mux tree for timing. The excess over the
       plan lies in the intersection pipe, not in the histogram: about 16 stages of carry-save
       multipliers, a five-stage reciprocal and wide pipeline registers. The top has 28,775 cells and
       5,593 flops, against the plan's 15,000 cells plus about 2,300 FIFO flops. About 3,400 of its flops
       are FIFO storage, because each entry carries its 8-bit SRAM address with its data. Both levels stay
       under their locked limits of 52,000 and 30,000 cells.

The two clocks are related. Core and register-interface registers exchange data directly, and every such
path is timed, with the 20 ps pin skew added to the uncertainty in both directions. Only the two reset pins
pass through synchronizers.

Data formats
------------

Arithmetic is two's complement. Products are exact, the reciprocal truncates, and every right shift is
arithmetic, which rounds toward minus infinity. The results are bit-exact against the reference model
(model/vtx_model.py).

.. list-table:: Link words
   :header-rows: 1

   * - word
     - bits
     - fields
   * - segment (inner and outer links)
     - 34
     - ``[33:22]`` distance r, 12-bit signed; ``[21:12]`` cosine c, 10-bit signed; ``[11:2]`` sine s,
       10-bit signed; ``[1:0]`` quality q, unsigned
   * - stub
     - 28
     - ``[27:16]`` x, 12-bit signed; ``[15:4]`` y, 12-bit signed; ``[3:0]`` quality, unsigned

Cosine and sine are scaled by 256 (c = 256 cos(phi)), and the distance, the stub coordinates and the crossing
all use one length unit, the distance LSB. A segment is the line c x + s y = 256 r.

Link reception
--------------

Each link is valid-only and has no back-pressure. A word is taken in every cycle in which ``link_*_valid`` is
high. ``link_*_end`` marks the end of an event: it may come with the event's last word (valid high) or alone
(valid low). An end marker with no word at all is an empty event. A link carries at most 32 segments (8 stubs)
per event and at most one end marker per 64 cycles, and the three end markers of one crossing lie less than
32 cycles apart. This is the traffic envelope.

The three links are registered at the north edge and then handled by one event assembler. Words are written
into the event's slot in the SRAMs. A station SRAM takes a write only in even frame cycles and the stub SRAM
only in odd ones, so each link has a write FIFO: 34 words for each station link and 16 for the stub link.

Event assembly
~~~~~~~~~~~~~~

The assembler keeps one open event, which all three links fill, and lets a link that has already ended the
open event write the next event's words into the next slot. The rules are:

1. The open event's window starts in the cycle of the first end marker for it (cycle t0). The event closes
   in the cycle in which the last of the three end markers arrives, if that is no later than t0 + 31. If
   cycle t0 + 32 comes with a link still missing, the event closes there as dropped. A marker that arrives
   in cycle t0 + 32 is already too late. Its link enters discard, and the same marker ends the discard at
   once (rule 3).
2. A closing event is accepted unless it is poisoned or the buffer is full. The buffer is full when six
   accepted events are waiting for distribution or being distributed. A dropped event counts once in
   ``EVENTS_DROPPED`` and an accepted one in ``EVENTS_ACCEPTED``.
3. A link that had not sent its end marker when the window closed enters discard. In discard, its words are
   thrown away and counted in its ``WORDS_DROPPED`` counter. Its next end marker ends the discard and counts
   as that link's end of the open event at that time, and that event is poisoned, so it is dropped when it
   closes. A word that comes with that marker is thrown away and counted too. We do this because the
   link's words after a missing marker cannot be told apart from the next event's.
4. A word beyond the 32nd segment (8th stub) of one event on one link is thrown away and counted in that
   link's ``WORDS_DROPPED`` counter. So is a word that finds its link's write FIFO full, which the envelope
   never causes but a link that sends outside it can. A word refused by a full FIFO does not count towards
   the 32 (8).
5. Every closed event, accepted or dropped, takes the next 8-bit event number, starting at 0 after the core
   reset. The number travels with the event and comes out in its candidate words.
6. After the core reset all three links start in discard and the open event is poisoned. The first event
   whose end marker each link sends after the reset is therefore dropped, because the receiver cannot tell
   whether it saw all of that event's words.

Within the envelope a link is never more than one event ahead of the open one. Traffic outside the envelope
(a second end marker from a link that is already ahead) ends that link's event in the next slot early; it
is not part of the checked behaviour.

Event buffer
~~~~~~~~~~~~

Each SRAM holds eight event slots. Word k of the event in slot n lies at address 32n + k in a station SRAM and
8n + k in the stub SRAM. A table of flops keeps the word counts of each slot. The open event and the next
event each hold a slot, so eight slots leave room for six accepted events.

Distribution
------------

A free-running frame counter starts at 0 when the core reset ends. At frame cycle 0 the distributor takes the
oldest accepted event, once its words are all in its SRAM slot, and samples the active configuration.
During that frame (the load frame) it reads the slot on a fixed schedule and drives the four column buses.

.. list-table:: Frame schedule (frame cycle of the SRAM read)
   :header-rows: 1

   * - word
     - frame cycles
     - bus lane
   * - inner segment k (k = 0 to 31)
     - 2k + 1
     - lane A of every column, index k
   * - outer segment k (k = 0 to 31)
     - 2k + 1
     - lane B of column k / 8, kind outer, index k mod 8
   * - stub k (k = 0 to 7)
     - 24 + 2k
     - lane B of every column, kind stub, index k
   * - configuration word m (m = 0 to 3)
     - 40 + 2m
     - lane B of every column, kind configuration, index m
   * - station SRAM writes
     - even cycles
     -
   * - stub SRAM writes
     - odd cycles
     -

Words beyond the slot's count are not read and leave their lane idle. The frame marker and every word reach
the row-0 tiles the same number of cycles after the read, so a tile sees the word in local cycle f, where f
is its read cycle. A frame with no waiting event still sends the marker, with all lanes idle.

Each column bus is registered once in every tile. Row i sees a word i cycles after row 0, and row 3 sees it
at most 7 cycles after its SRAM read.

Configuration
~~~~~~~~~~~~~

Software writes the staged registers and then sets ``CTRL.COMMIT``. At the next frame start the whole staged
set, peak threshold included, becomes active together, and the active set is what that frame's configuration
words carry. The peak threshold is held at the top with the event's number and used when that event reaches
the peak finder. An event is therefore judged by exactly one configuration.

.. list-table:: Configuration words on lane B
   :header-rows: 1

   * - word
     - bits [33:0]
   * - 0
     - ``{x_min[11:0], x_max[11:0], win_x[7:0], seg_qmin[1:0]}``
   * - 1
     - ``{y_min[11:0], y_max[11:0], win_y[7:0], 2'b00}``
   * - 2
     - ``{x_origin[11:0], y_origin[11:0], r_shift[3:0], t_shift[3:0], 2'b00}``
   * - 3
     - ``{tile_mask[15:0], stub_qmin[3:0], 14'b0}``

Tile
----

Buffers
~~~~~~~

A tile keeps two halves, each with eight inner segments, eight outer segments, eight stubs and the four
configuration words, and a valid bit for every segment and stub. Half h is loaded during a load frame and
processed during the next frame, while the other half is loaded. Halves alternate at every frame marker, and
half 0 is the first loaded after the tile reset.

Segments are only read when a pair is issued, so a half's segments are loaded from local cycle 1 and their
valid bits clear at the frame marker. Stubs and configuration words are read by selection until about local
cycle 20 of the next frame, for the last pairs of the previous event in that half. They are therefore
written no earlier than local cycle 24, and the stub valid bits of the loading half clear at local cycle 23.
The tile stores an inner segment only if ``index[4:3]`` equals its row (``tile_id[3:2]``). Its column is
``tile_id[1:0]`` and its mask bit is ``tile_mask[4 x row + column]``.

Pair issue
~~~~~~~~~~

In local cycle p (p = 0 to 63) of the processing frame the tile issues pair p: inner segment p / 8 and outer
segment p mod 8 of the processing half. The pair is valid when both segments are valid and the tile's mask
bit is clear. Every pair carries its half index to selection.

Intersection
~~~~~~~~~~~~

For inner segment 1 = (r1, c1, s1) and outer segment 2 = (r2, c2, s2):

1. Six exact products: c1 s2, s1 c2, r1 s2, r2 s1, c1 r2 and c2 r1.
2. det = c1 s2 - s1 c2 (at most 2^19 in magnitude), nx = r1 s2 - r2 s1 and ny = c1 r2 - c2 r1 (at most 2^21).
3. If det = 0 the pair gives no crossing.
4. If det < 0, det, nx and ny are all negated, so det > 0.
5. Let p be the position of the leading one of det (0 to 19). The 12-bit mantissa m is det shifted right by
   p - 11 when p >= 11 (truncating), and det shifted left by 11 - p otherwise, so 2048 <= m <= 4095.
6. The reciprocal is recip = floor((2^23 - 1) / m), a 12-bit value from 2048 to 4095.
7. x = (nx x recip) >>> (p + 4) and y = (ny x recip) >>> (p + 4), where >>> is the arithmetic right shift.

Since det carries a factor 256 squared and nx a factor 256, x approximates 256 nx / det, the crossing in
distance LSBs. For example, the lines (r, c, s) = (100, 256, 0) and (50, 0, 256) have det = 65536, nx = 25600
and ny = 12800. Then p = 16, m = 2048, recip = 4095, and x = 25600 x 4095 >>> 20 = 99 (the truncated
reciprocal loses one LSB here) and y = 12800 x 4095 >>> 20 = 49.

Selection
~~~~~~~~~

A valid pair with a crossing is kept when all of these hold:

- both qualities are at least ``seg_qmin``;
- x and y fit in 12 bits signed, and ``x_min`` <= x <= ``x_max`` and ``y_min`` <= y <= ``y_max``;
- some stub k of the pair's half is valid, has quality at least ``stub_qmin``, and satisfies
  \|x - x_k\| <= ``win_x`` and \|y - y_k\| <= ``win_y``.

The bin is then rad = (x - ``x_origin``) >>> ``r_shift`` and trans = (y - ``y_origin``) >>> ``t_shift``,
computed at 13 bits. The crossing votes for bin 8 rad + trans if 0 <= rad < ``RADIAL_BINS`` and
0 <= trans < 8, and for nothing otherwise. All settings come from the configuration words of the pair's half.

Vote delay and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus reaches row i one cycle after row i - 1, while the reduction chain leaves row i one cycle after row
i + 1. The votes of row i are therefore delayed by 6 - 2i cycles before the accumulator, so that the bank
switch of every tile lines up with the chain.

The accumulator has two banks of 8 x ``RADIAL_BINS`` 5-bit counters. Each bin has its own incrementer, so a
vote is a one-cycle read-modify-write and back-to-back votes to one bin are all counted. A counter at 31
stays at 31, and the lost vote is counted in the tile's saturation count for the event (at most 64). One bank
accumulates an event while the other is drained and cleared two bins per cycle, so each bank is drained in
4 x ``RADIAL_BINS`` cycles of a frame and neither bank is ever idle.

Reduction chain
~~~~~~~~~~~~~~~

The chain carries ``{marker, sum0[6:0], sum1[6:0], sat[8:0]}`` south through each column. In drain cycle b
(b = 0 to 4 x ``RADIAL_BINS`` - 1) a tile adds bins 2b and 2b + 1 of its draining bank to ``sum0`` and
``sum1`` of ``chain_in``, and registers the result near its north edge. ``marker`` is high in drain cycle 0,
in which the tile also adds its saturation count to ``sat``. Row 3 takes zeros as ``chain_in``. A far tile's
sum reaches the top within 6 cycles.

Latencies between units
~~~~~~~~~~~~~~~~~~~~~~~

Two constants in ``vtx_pkg`` fix the timing between the top and the tiles. ``BUS_LATENCY`` is the number of
cycles from the SRAM read of a word to the row-0 tile inputs, where the frame marker of the load frame
arrives ``BUS_LATENCY`` cycles after frame cycle 0. ``PAIR_LATENCY`` is the number of cycles from the issue
of a pair to its vote entering the vote delay. Row i then updates the accumulator for pair p of load frame F
in local cycle 64 + p + ``PAIR_LATENCY`` + 6 - 2i, switches banks at local cycle 128 + ``PAIR_LATENCY`` +
6 - 2i, and drives bin pair b on ``chain_*_out`` in local cycle 128 + ``PAIR_LATENCY`` + 7 - 2i + b, local
cycles counting from the load frame's marker at that tile. The chain marker of load frame F therefore
reaches the top ``CHAIN_LATENCY`` = 128 + ``BUS_LATENCY`` + ``PAIR_LATENCY`` + 7 cycles after that frame's
cycle 0. The tile drains and sends a marker in every frame, also when the bank is empty, and the top takes
the histogram only for frames that carried an event.

Top
---

Column adder and peak finder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top adds the four column sums of each bin (9 bits) and the four saturation fields, and writes the
histogram H of an event that was distributed. A bin (rad, trans) is a peak when H > 0, H is at least the
event's threshold, and, for each of its up to eight neighbours (rad +/- 1, trans +/- 1) inside the histogram,
H is greater than a neighbour with a lower bin index and at least equal to one with a higher index. Bins
outside the histogram do not count, so edge bins can be peaks, and on a plateau the bin with the lowest index
wins. Of the peaks, the four with the largest H are kept, equal H in order of bin index. From release 1.1
the peaks beyond those four are counted, so that the threshold can be tuned from the counters: an event
with P > 4 peaks adds P - 4 to ``PEAKS_DROPPED`` together with its saturation sum.

Candidates
~~~~~~~~~~

Every distributed event produces one group of words on ``cand_*``, in order of event number. Each kept peak
gives one word with ``cand_valid`` high, in the order above, and ``cand_last`` is high on the last. An event
with no peak gives a single word with ``cand_valid`` low and ``cand_last`` high. The words of one group come
on consecutive cycles, and ``cand_valid`` and ``cand_last`` are low between groups. Dropped events produce no
words, so the receiver sees their numbers missing.

.. list-table:: Candidate word ``cand_data[23:0]``
   :header-rows: 1

   * - bits
     - field
   * - 23:16
     - event number
   * - 15:12
     - rad
   * - 11:9
     - trans
   * - 8:0
     - H (zero in an empty event's word, like rad and trans)

An event distributed in load frame F has its last candidate word out before the end of frame F + 4.

Resets
------

``rst_n`` (core) and ``s_axi_aresetn`` (register interface) are asserted low. Each passes through two plain
flops in its own domain before any register uses it, so both its assertion and its release take effect on
a clock edge and all registers of the domain see the reset at the same edge. The clocks must run during a
reset. The AXI4-Lite handshake outputs are the one exception. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by the ``s_axi_aresetn`` pin itself, so
they fall as soon as the pin falls, without a clock edge, and stay low until the synchronized reset has
ended.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - every core and tile register, the event buffer state, counters, active configuration and a pending
       commit. Links are ignored, candidates stay idle, and counters read 0.
   * - ``s_axi_aresetn`` alone
     - 8 ``s_axi_aclk`` cycles
     - the staged registers and any AXI transfer in progress; a pending commit is cancelled. Core state,
       the active configuration and traffic are untouched.
   * - both
     - the longer of the two
     - everything

The tile reset travels on the column bus and reaches row 3 within 8 cycles of the core reset, and the
synchronous reset of the tile clears its pipe and both accumulator banks in one cycle, so 16 cycles clear
the whole core.

A link word sampled at the pins on the k-th ``clk`` edge after ``rst_n`` rises (counting the first edge that
samples it high as 1) is ignored for k <= 3 and handled from k = 4 on, in discard as rule 6 says. When
``rst_n`` is first sampled low on ``clk`` edge L, the receiver takes no candidate word from L + 3 on, and a
group that the reset cuts short ends without its ``cand_last`` word. An AXI handshake is first accepted on
the third ``s_axi_aclk`` edge after ``s_axi_aresetn`` rises. No port accepts a transfer while the logic
behind it is in reset, and the register interface accepts none while ``s_axi_aresetn`` is low.

Floorplan and budgets
---------------------

The budgets below are derived for SS at 0.63 V and 100 C.

Stage budget
~~~~~~~~~~~~

The period is 941 ps. Taking 28 ps of setup uncertainty, 90 ps of scan-flop clock-to-output, 25 ps of setup
and about 40 ps of local skew and clock OCV leaves 758 ps, which the 5% data derate turns into 722 ps of
underated logic. We plan 700 ps a stage, which puts the intersection pipe at about 16 stages (two per
multiplier, three for the reciprocal).

Tile outline
~~~~~~~~~~~~

The tile is square, with its bus and chain pins on the north and south edges at equal x, so every
tile-to-tile net crosses its channel straight. ``clk`` is a pin at the tile's centre, and ``tile_id``, scan
and test pins sit on the west edge. The tile routes M1 to M6 and leaves horizontal M6 bands, a third of the
M6 tracks, to the top. The routed cells fill 57% of the core, which is the outline less one 0.27 um row on
every side. At 87.21 um the tile grew from 3,596.4 um2 synthesized (runs/) to 4,316.7 and 4,326.1 um2
routed through scan, clock tree and repair, a measured growth of 1.20. So 3,596.4 x 1.20 / 0.57 = 7,571 um2
of core, an 87.01 um square, which is rounded down to 322 rows (86.94 um), so that the cells fill at least
57%. With a row on every side the tile is 87.48 um a side (7,652.8 um2), within the die-area goal of
7,653 um2. Rounding up instead would give 87.75 um and miss the goal.

Write FIFOs
~~~~~~~~~~~

A station SRAM takes one write every other cycle, while a link may send 32 words of one event and then 31
of the next in 63 consecutive cycles. In those 63 cycles the SRAM takes 31 or 32 writes, depending on the
phase of the first word, so up to 32 words wait at once, plus one in the cycle in which a word is both
written and replaced. Each station FIFO therefore holds 34 words, one more than the 33 that this burst
needs. The stub link sends at most 8 words per 64 cycles, and 16 entries hold two events of stubs.

Top
~~~

The 16 tiles stand in R0 with channels of about 8 um (at most 10 um), which leave room for the top's clock
buffers at the channel crossings and for repeaters of the link buses. Tile origins lie on a 0.432 um grid in
x and a 0.192 um grid in y, the common multiples of the track pitches of the layers that carry tile pins, so
every bus pin of one column lies on the same track and each tile's M6 clock pin lies on an M6 track. A 6 um row of link flops lies under the
north pins. The control strip runs along the south edge, and the two 256x34 SRAMs stand upright (8.93 x 42
um, pins on M4 on one vertical edge) facing the distributor, with the 64x28 beside them. The SRAMs set the
strip's height: 42 um plus a halo and tap rows on each side make about 50 um. The die is then about
385 x 440 um.

Hold across the neighbour skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tiles (1,j) and (2,j) split at the root of the top's H-tree, so their clocks may differ by up to 100 ps. A
bus or chain net between them must hold 8 ps of uncertainty, about 5 ps of flop hold, 100 ps of skew and
about 20 ps of OCV, 133 ps in all, while the path across a tile is only 80 to 100 ps at FF. The tile's SDC
therefore gives its bus and chain inputs a minimum input delay and its outputs a negative minimum output
delay that together ask for 125 ps more hold margin inside the tile, where the repair buffers have room.

IR drop
~~~~~~~

Static IR drop within 3% per rail is shared out as 0.5% for the tile and 2.5% for the top. The top feeds its
M9 mesh at points every 50 um for each rail, with a VDD and a VSS point over each SRAM. The 64x28 stub
SRAM has a pair of its own because, without it, the drop at the stub SRAM read 8.4% (top run 20).

The top's grid joins the cell rails to M7 straps of 0.544 um, every 4.32 um, and these to M8 and M9 straps
every 25 um. The M8 straps are 2.0 um wide, and the control strip has three more M8 straps of 1.6 um, one
of VDD right under the stub SRAM's feed point. The stub SRAM draws 5 mW (its Liberty's power plus the 2 mW
that the specification counts) from a 14.6 x 6 um outline, so it has its own dense grid of M5 straps every
1.08 um and M6 straps every 1.8 um. With the feed point alone, and the station SRAMs' grid over it, the drop
there was still 7.5% (top run 22).

Test
----

Full scan replaces every flop by an SDFH flop after synthesis. Chains hold at most 1,200 flops and never mix
``clk`` and ``axi_clk``. A tile has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and each tile chain
is one chain of the top. Clock gates are ICG cells behind ``vtx_clock_gate``, with the test enable driven by
``scan_en``. They gate the buffer halves, groups of accumulator bins (open for the voted bin and the bins being
cleared) and the pipe of a masked tile, and the tile reset is ORed into every enable, so a synchronous reset
reaches every gated flop. A masked tile's pipe gate stays open while any pipe or vote-delay stage holds a
valid pair, so no pair is frozen in flight.

In functional mode ``scan_en`` and ``test_mode`` are held low, so no flop takes its scan input and
``scan_in`` carries no functional data. The functional SDC therefore declares the setup paths from
``scan_in`` false and keeps their hold checks. The shift mode times the same paths at 100 MHz. The top-level
testbench drives ``scan_in`` with a changing pattern through all traffic, so a netlist in which a scan input
reached a functional result would fail its checks against the model.
