Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan, and who worked concrete
cases through it. Each finding of the two reviews held for the plan and was fixed there before the RTL was
written. The last column names the bench run, assertion or flow run that shows the fix. Bench runs are selected with
``+test=NAME`` in tb/vtx_tb.sv.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Pairs 50 to 63 of an event reach selection in cycles 0 to 13 of the frame after next, when their half
       is already reloading, so they match the next event's stubs and settings.
     - serious
     - Each pair carries its half index, selection reads that half, and stubs and configuration are
       written into a half only from local cycle 24.
     - bench run ``vertex7`` (vertices from inner segment 7, stubs differing between consecutive events)
   * - 2
     - Lane B in the order configuration, outer, stubs cannot fit one frame, since the last outer read
       falls at frame cycle 63.
     - serious
     - Fixed slot map: outer words in odd cycles, stubs and configuration words in even cycles 24 to 46,
       each tagged with kind and index.
     - bench run ``workload`` (full occupancy)
   * - 3
     - A 16-word station FIFO overflows on 63 words in 63 cycles over two events, losing the end marker.
     - serious
     - Station FIFOs hold 34 words and the stub FIFO 16.
     - bench run ``burst`` (both write-slot phases, no word dropped in the two-event bursts; a later part of
       the run sends stubs outside the envelope and checks the words that a full stub FIFO drops)
   * - 4
     - Events paired by count stay misaligned after a reset or a stopped link.
     - serious
     - Events pair by end-marker time within a 32-cycle window, one slot opens for all three links, a drop
       acts on all three, and reception restarts with the first whole event after a reset.
     - bench runs ``errors`` (skew at its limit, stopped links) and ``release`` (core reset released in every cycle of an event)
   * - 5
     - Gating a masked tile's pipe freezes pairs in flight, which later vote into another event.
     - serious
     - The mask acts at pair issue, the pipe gate stays open while a valid pair is in flight, and the tile
       reset is ORed into every gate enable.
     - bench runs ``mask`` (mask changed at frame boundaries, masked tile reset) and ``precision`` (every
       tile masked right after its last pair votes)
   * - 6
     - The saturated-votes counter has no path from the tiles.
     - serious
     - Each tile counts its lost votes per event and the chain sums them.
     - bench runs ``vertex7`` (five saturating events) and ``precision`` (all 16 tiles saturating, 5,280 lost
       votes, counter exact)
   * - 7
     - The 256x34 SRAMs do not fit a 24 um strip, and turned on their side their M4 pins cannot leave.
     - serious
     - The SRAMs stand upright in a 50 um strip.
     - the floorplan check of macro orientation in CI; the top's detailed route (run 20), which reaches every
       SRAM pin once the macros sit on the M4 track grid (runs/08_top_route.rst)
   * - 8
     - The path across a tile is 80 to 100 ps at FF, short of the 133 ps of hold needed across 100 ps of
       neighbour skew.
     - serious
     - The tile SDC asks for 125 ps of hold margin at its bus and chain ports, repaired inside the tile.
     - flat timing of both levels (``make own-flat-timing``): hold in the tiles meets, and the skew across
       the array is 68.4 ps at SS (top run 20)
   * - 9
     - A 780 ps pipe stage does not fit the period at SS once derated.
     - serious
     - About 700 ps of logic a stage, with a pipe of about 16 stages.
     - placed timing of the tile at SS, +13.2 ps (runs/, tile run 10)
   * - 10
     - IR drop near the station SRAMs exceeds a 2.0% top share.
     - serious
     - Shares of 0.5% for the tile and 2.5% for the top, feed points over each SRAM, wider M8 straps with
       three more over the strip, and a dense grid over the stub SRAM.
     - the top's ir check: 8.4% on VDD at the stub SRAM in top run 20; 1.43% on VDD and 2.19% on VSS in top
       run 24 (runs/11_top_run24.rst)
   * - 11
     - There is no idle accumulator bank to gate, so gating one stops its clear.
     - minor
     - Groups of bins are gated, open for the voted bin and the bins being cleared.
     - bench run ``workload``, whose histograms need every bin cleared
   * - 12
     - The stock 256x34 model ORs each write into the old word, and the 64x28 has no model.
     - minor
     - The project's own models of both macros.
     - every bench run longer than eight events
   * - 13
     - The tile flop count is about 4,000, not 3,700.
     - minor
     - The plan counts 4,000 flops in four chains.
     - first synthesis, 4,026 flops at 12 radial bins (runs/)
   * - 14
     - A tile sized from the first synthesis overshoots 57% after growth.
     - minor
     - The outline holds 57% of the routed cell area.
     - the own utilization check on the routed tile, 55.5% after the hold ECO (``make own-tile-area``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Skew between ``clk`` and ``s_axi_aclk`` at the pins had no figure, so a 40 ps skew could break a
       crossing that closed with 5 ps of hold slack.
     - serious
     - The integration notes allow 20 ps either way, and the SDC adds 20 ps to the uncertainty between the
       two clocks in both directions.
     - the sdc check of sign-off and the constraint files
   * - 16
     - Resets asserted asynchronously reach synchronous reset logic at an arbitrary time, so part of a
       domain resets one edge before the rest, and the other domain samples the mixture.
     - serious
     - Both edges of each reset pass two plain flops, and the minimum lengths include those cycles.
     - bench runs ``core_reset``, ``axi_reset`` and ``both_resets``
   * - 17
     - After a missing end marker the late link's next words join the next event, which is accepted with
       wrong segments.
     - serious
     - The late link discards words up to its next end marker, and the event that marker ends is dropped on
       all three links. The same holds after a core reset.
     - bench run ``errors`` (missing end marker on each link)
   * - 18
     - After an empty or dropped event the receiver cannot tell which event a candidate belongs to.
     - serious
     - Every candidate word carries an 8-bit event number that also advances for dropped events, and a
       distributed event with no peak sends one word with ``cand_last`` high and ``cand_valid`` low.
     - bench run ``errors`` (empty, short and dropped events)
   * - 19
     - A configuration change in traffic applies a mixture of old and new settings to one event, and the
       peak threshold is not sampled with the event.
     - serious
     - Staged registers become active together at the frame start after a commit, and the threshold travels
       with its event to the peak finder.
     - bench run ``commit``

After release 1.1
-----------------

This fault was found in the released design, after both reviews, and the fix changed the reset scheme of
finding 16 for five outputs. It is fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - With ``bready`` and ``rready`` low, ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high on the first two
       edges that sample ``s_axi_aresetn`` low, and the readies stay open there, so a request presented
       while the pin is low is taken and its response is lost. The AMBA AXI protocol asks a slave to hold
       both valids low during reset.
     - serious
     - The pin itself gates the three readies and both response valids, while every register keeps the
       synchronized reset. The pin-to-output paths have one register period beyond the port budgets, and no
       hold check, since the pin's rise cannot change those outputs.
     - bench run ``axi_reset`` (responses held across the pin's fall, requests offered while it is low),
       and the handshake checks on the pin's edges in every run
