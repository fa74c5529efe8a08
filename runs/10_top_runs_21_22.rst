Top runs 21 and 22
==================

Run 21 took the fixes that the sign-off run of run 20 called for into the top's flow: routing obstructions
on M1 to M5 over every tile, M7 straps moved off the tiles' clock pins, ``-cut_pitch 0.078`` on the via
stacks from the M2 rails to M7, clock nets and their drivers held out of repair, a fanout limit of 32 in
repair, a feed point pair over the stub SRAM, and false setup paths from ``scan_in`` in functional mode. The
top also moved from 4 to 8 threads.

Run 21: two faults of the clock structure
-----------------------------------------

The tree builder reported fewer sinks on the far branch than the script had hung on it::

    register branches: 5249 in the strip, 132 far
    [INFO CTS-0010]  Clock net "clock_registers_far" has 30 sinks.

It had split the 102 link flops under the north edge off the branch behind a clone of its root buffer
(``clone_1_clock_far_root``, fed by a repair buffer) and built no tree for them. That single buffer is what
gave run 20 its 228 ps clock slew at TT and its port skew miss, and it is why holding clock nets out of the
later repair changed nothing. The link row now has a root of its own in the row (``clock_north_root``),
and the tree builder reports 102 sinks on it.

At global route the tile clock pins read 502 ps where the tree had estimated 329 ps, so the repair
chased a false skew (setup -136 ps and hold -130 ps before repair, -46.3 ps and -11.6 ps after). With M4
and M5 closed over the tiles, the router had taken the H-tree down to M2 and M3 in the channels, whose
resistance is twice that of M5, the layer that the tree's estimate uses. Clock nets now route on M4 to M7.
The run was stopped at the start of detailed routing.

Run 22
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - notes
   * - after the tree and its repair
     - +17.7
     - +9.1
     - link row 592.1 ps, channel registers 562.8 ps, strip 571.0 ps, tile flops 583.2 ps (placement estimate)
   * - global route, after repair
     - -3.8
     - -8.8
     - no overflow; before repair -49.0 and -64.5
   * - detailed route, 1,277 s on 8 threads
     - +41.6
     - -23.6
     - 0 router violations

The sign-off run on run 22 gives SIGNOFF FAIL with 22 checks passing. Routing, DRC and the port skew pass
now, so their pending rows go. What is left:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - check
     - figure
     - cause and next step
   * - slack
     - setup met at every corner (+41.6 ps at SS); hold -23.6 ps at FF on 2 endpoints
     - ``assembler.stub.data[22]`` to ``data[23]`` SI, whose clock arrives over a 90 ps leaf wire. The ECO
       stage repairs hold on the routed database.
   * - clocks
     - clock slew 272.7 ps at TT on 29 pins
     - The 30 channel registers had one root at the array centre. The tree's buffers, placed over the
       tiles, were legalized into the channel next to the root, up to 95 um from registers that sit in
       the channel between rows 0 and 1. Each row channel now gets its own root at its registers' centre.
   * - electrical
     - max slew 0.368 ns at SS on 7 pins
     - A BUFx3 drives a 96 um net across a tile to ``wire4926``. The ECO stage repairs slew on the routed
       parasitics.
   * - ir
     - 7.53% (VDD) and 4.89% (VSS) at the stub SRAM, cells beside it 3.8%
     - See below.
   * - crossings
     - 64 unlisted crossings from ``scan_in`` into the tiles
     - With its setup paths false, ``scan_in`` counts as an asynchronous input in functional mode. It is
       now listed as a static input there.
   * - record
     - 5 exceptions and 72 excepted endpoints against 4 and 0 recorded
     - the ``scan_in`` exception; the next ``--record`` run records it

IR drop
-------

The drop at the stub SRAM was read again with the sign-off command's own IR script on run 22's database,
first as it stands (7.53% and 4.89%, the same as the sign-off run) and then with the top's grid removed and
regenerated from variants of ``flow/top/pdn.tcl``. The stub SRAM's feed point sits on an M9 strap right
above the macro, but the lowest VDD strap of M8 was at y = 17 um, so the current climbed M9 to it and ran
back down two M7 straps, about 30 mV of the 52.7 mV by an estimate from the segment currents. The rest lay
in the station SRAMs' sparse grid over the stub SRAM. The variants read:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 22 as built
     - 7.53%
     - 4.89%
   * - a VDD M8 strap under the stub's feed point
     - 3.03%
     - 4.89%
   * - and two more M8 pairs over the strip
     - 2.90%
     - 4.47%
   * - and a stub grid of M5 at 1.08 um and M6 at 2.7 um
     - 1.90%
     - 3.61%
   * - and the M8 pairs moved, M8 at 1.8 um, wider stub straps
     - 1.84%
     - 2.32%
   * - the same with M8 at 2.0 um (now in ``flow/top/pdn.tcl``)
     - 1.77%
     - 2.22%

These figures come from regenerated grids on a database that was routed with the old grid, so they say
nothing of the new vias' DRC or of routability. The runs that follow judge both.
