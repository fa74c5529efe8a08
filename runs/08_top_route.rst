Top detailed route (runs 18 to 20)
==================================

The top's first detailed routes. Each run used ``flow/top/detail_route.tcl``: fill and decap of the three
flavours in every row, then ``detailed_route`` on M2 to M7. The top's OpenROAD stages run on 4 threads, the
count that ``flow/top/settings.tcl`` pins, whatever ``TOP_THREADS`` says.

Run 18, on run 17's global route, stopped in the first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net bus_driver.outer_word\[3\] in worker of routeBox ( 223440 0 ) ( 227430 3990 ).
    Failed to find a path between pin outer_sram.macro/rd_out[3] and source aps:

All six failures were pins of the outer 256x34 SRAM, whose pins face west. The fakeram pins lie at 0.012 um
plus a multiple of the 0.048 um M4 pitch from the macro's origin, and the macros stood at y = 0.54 um, so
every pin lay 12 nm off the top's M4 tracks. The router needs a jog to reach such a pin, and beside the
outer SRAM the worker's edge left no room for it. The floorplan now snaps every SRAM to the tiles' grid in
y, which puts the pins on the M4 tracks.

Run 19 routed on run 19's own global route and kept 26 violations after the third iteration, in the
"stubborn tiles" passes that follow::

    Viol/Layer          M3     M6     V6     M7
    Metal Spacing        3      0      0      0
    Rect Only            0     12      0      0
    Short                0      0      3      3
    eolKeepOut           0      5      0      0

M6 allows only rectangles on its track grid (LEF58_RECTONLY, LEF58_RIGHTWAYONGRIDONLY). The tile origins
stood on a 2.16 um grid in y, which is not a multiple of the 0.064 um M6 pitch, so the tiles' M6 clock pins
lay off the top's M6 tracks. The run was stopped before it wrote its DRC report, so the places of the
violations were not read. Tile origins now snap to 0.192 um in y, the common multiple of the M4 and M6
pitches, and the channels stay at 8.0 um.

Run 20 (new tile views after the hold ECO, both fixes) went through placement, trees and global route:

.. list-table::
   :header-rows: 1

   * - stage (run 20)
     - setup WNS (ps)
     - hold WNS (ps)
   * - detailed placement, ideal clocks
     - +53.9
     - +17.9
   * - trees and repair
     - +9.0
     - +8.7
   * - global route and repair
     - +9.9
     - +3.1

The Rect Only, V6 and M7 violations of run 19 did not return.

Its detailed route took 4,983 s on 4 threads (iteration 0 about 20 minutes with 11,926 violations, then
1,314, 736 and 50) and ended after 64 iterations with 8 violations, every one an M6 end-of-line keep-out
where the clock nets ``clock_tile_0_3`` and ``clock_tile_2_3`` meet the clock pins of the four column-3
tiles (``reports/6_route_drc.rpt``)::

    violation type: Lef58EolKeepOut
        srcs: net:clock_tile_0_3 inst:tiles.g_column\[3\].g_row\[0\].tile
        bbox = (339.6100, 102.8480) - (339.6350, 102.8480) on Layer M6

The Rect Only, V6 and M7 violations of run 19 did not return, so the snap to the M6 grid cured them. The
column-3 markers stand at the west end of each pin, where the other columns' pins were reached without a
marker. They are not understood yet. The last 58 iterations, about an hour, removed only 19 violations, so
the router's end iteration is worth lowering once these markers have a cure.

Figures of the routed top (run 20): 274,810 um of signal wire and 339,263 vias; the final stage's own
timing, with the same extraction as sign-off and the tiles by their Liberty views, gives setup -133.5 ps at
a tile's ``scan_in[0]`` (see ``09_top_signoff.rst``) and hold +5.5 ps.

The final stage names 53 nets of the clock tree again (``clock_htree_2`` becomes ``clock_htree_2_net``),
because the trees' buffers and their nets share names, which no Verilog reader accepts. The first sign-off
run stopped in every check that reads the netlist::

    ERROR: Cannot add cell `\axi_delay_0' because a signal with the same name was already created
