Top clock tree and global route, runs 8 to 17
=============================================

The top's clock runs from the ``clk`` pin to the array centre and then as an H-tree, with buffers at the
channel crossings, to the 16 tile clock pins. The control strip's register tree, with the SRAM clock pins
hung on it after the tree is built, is balanced to the tile's internal insertion delay by delay buffers, and
``axi_clk`` is balanced against it there. Repair runs at the slow and fast corners with the SDC sourced again
after the tree. Figures use the platform's layer RC on the router's guides, typical-only SRAM views with 10%
derate and the tile's own Liberty, so they are estimates.

Run 17 (tile views of the 12-bin tile, die 388.1 x 447.4 um)::

    tile pins 331.4 ps (330.9 to 331.8), tile insertion 252.7 ps, tile flops 584.0 ps
    registers clk 594.0 ps (12 + 10 delay buffers), axi_clk 591.6 ps (20 delay buffers)
    global route: worst slack max 9.51, tns max 0.00, worst slack min -2.32 (tiles.g_column[2].g_row[1].tile input, fast)
    overflow 0, 897 hold buffers in the repair after global route, worst slew slack +39.1 ps

.. list-table::
   :header-rows: 1

   * - stage (run 17)
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
   * - placement, ideal clocks
     - +38.9
     - +17.9
     - -
   * - clock trees and repair
     - +7.9
     - +8.4
     - -
   * - global route, before repair
     - -50.3
     - -59.0
     - 0
   * - global route, after repair and a second route
     - +9.5
     - -2.3
     - 0

Scan pins
---------

With the tile's own views the functional exception on ``scan_in`` into the tiles was no longer needed and was
removed. The scan outputs of tile rows 2 and 3 missed setup on their way to the south pins (-10.7 ps in run 14). Their scan pins were moved to the north edge.

Open
----

No detailed route, extraction, IR drop or whole sign-off run of the top yet. The top holds about 32,100 cells
without taps after global route, of which about 2,800 are hold buffers and about 400 dummy loads of the tree
builder, over the planned 30,000. The balance is made at the slow corner, so at the fast corner the top's
registers sit about 90 ps after the tile clock pins instead of 240 ps. Hold repair at the top keeps a 10 ps
margin and leaves the 100 ps split between tile rows 1 and 2 to the tile's own constraints.
