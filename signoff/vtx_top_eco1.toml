include = "signoff/vtx_top.limits.toml"
design = "designs/vtx_top_eco1.json"
name = "vtx_top_eco1"

# The scan flush of the top takes about an hour in Icarus (make signoff with top run 41).
patience = 3

# core and register clocks share one source, aligned at every other core edge
related_clocks = [["clk", "axi_clk"]]

# the ECO's final database and its GDS; files.synth is the patched RTL's synthesis
[vars]
final = "build/vtx_top_eco1/5_final"

[files]
synth = "build/vtx_top_eco1/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# The released final database is the start.
[frozen]
start = "build/vtx_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO 1 of release 1.0: cells are only added, in free sites of the control strip, and no cell of the released top moves"

# Own goals of the ECO. The cells were estimated before the first run: 198 from the new registers' cones
# in the patched synthesis (its 32 buffers left out) and 70 gates in front of the read data and SLVERR
# flops, 268 in all, with a quarter more for the repair's buffers. The patch's first database routed the 342
# nets of its cells again, and the frozen check counted 509 nets changed there, since the router also
# rips up neighbours; the bound leaves room for the repair's nets.
[[goal]]
figure = "cells_added"
max = 340

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[mode]]
name = "func"
sdc = ["constraints/vtx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top.shift.sdc"]

# hand-off views of release 1.1, committed and compared with each rebuild
[[rebuilt]]
committed = "views/eco1/vtx_top_eco1.lef"
built = "build/views_eco1/vtx_top_eco1.lef"

[[rebuilt]]
committed = "views/eco1/vtx_top_eco1_*.lib"
built = "build/views_eco1/vtx_top_eco1_*.lib"

# event buffers, with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# hardened tile, unchanged
[[macro]]
name = "vtx_tile"
lef = "build/vtx_tile/views/vtx_tile.lef"
gds = "build/vtx_tile/views/vtx_tile.gds"
lib = { slow = "build/vtx_tile/views/vtx_tile_slow.lib", typical = "build/vtx_tile/views/vtx_tile_typical.lib", fast = "build/vtx_tile/views/vtx_tile_fast.lib" }

# scan is swapped in after the floorplan and stitched after global placement, and the ECO's flops join a
# chain of the top
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the ECO's new flops are scan flops spliced into a chain of the top"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "reset pins, synchronised at both edges in their own domain"

# The functional SDC leaves scan_in without setup paths, which makes it an asynchronous input there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is low in functional mode, so no flop takes a scan input and scan_in carries no functional data; shift mode times it"

# register interface bits that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
         "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "registers are word-aligned, so address bits [1:0] are ignored, and the protection type is ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

# Static IR drop: the M9 mesh is fed at points every 50 um for each rail, and over each SRAM.
[power]
# feed points, written by flow/top/feed_points.py from build/vtx_top/6_final.def
sources.VDD = [["M9", 17.932, 19.0], ["M9", 17.932, 25.0], ["M9", 17.932, 31.0], ["M9", 67.932, 19.0], ["M9", 67.932, 25.0], ["M9", 67.932, 31.0], ["M9", 117.932, 19.0], ["M9", 117.932, 25.0], ["M9", 117.932, 31.0], ["M9", 167.932, 19.0], ["M9", 167.932, 25.0], ["M9", 167.932, 31.0], ["M9", 217.932, 19.0], ["M9", 217.932, 25.0], ["M9", 217.932, 31.0], ["M9", 267.932, 19.0], ["M9", 267.932, 25.0], ["M9", 267.932, 31.0], ["M9", 317.932, 19.0], ["M9", 317.932, 25.0], ["M9", 317.932, 31.0], ["M9", 367.932, 19.0], ["M9", 367.932, 25.0], ["M9", 367.932, 31.0], ["M9", 17.932, 69.0], ["M9", 17.932, 75.0], ["M9", 17.932, 81.0], ["M9", 67.932, 69.0], ["M9", 67.932, 75.0], ["M9", 67.932, 81.0], ["M9", 117.932, 69.0], ["M9", 117.932, 75.0], ["M9", 117.932, 81.0], ["M9", 167.932, 69.0], ["M9", 167.932, 75.0], ["M9", 167.932, 81.0], ["M9", 217.932, 69.0], ["M9", 217.932, 75.0], ["M9", 217.932, 81.0], ["M9", 267.932, 69.0], ["M9", 267.932, 75.0], ["M9", 267.932, 81.0], ["M9", 317.932, 69.0], ["M9", 317.932, 75.0], ["M9", 317.932, 81.0], ["M9", 367.932, 69.0], ["M9", 367.932, 75.0], ["M9", 367.932, 81.0], ["M9", 17.932, 119.0], ["M9", 17.932, 125.0], ["M9", 17.932, 131.0], ["M9", 67.932, 119.0], ["M9", 67.932, 125.0], ["M9", 67.932, 131.0], ["M9", 117.932, 119.0], ["M9", 117.932, 125.0], ["M9", 117.932, 131.0], ["M9", 167.932, 119.0], ["M9", 167.932, 125.0], ["M9", 167.932, 131.0], ["M9", 217.932, 119.0], ["M9", 217.932, 125.0], ["M9", 217.932, 131.0], ["M9", 267.932, 119.0], ["M9", 267.932, 125.0], ["M9", 267.932, 131.0], ["M9", 317.932, 119.0], ["M9", 317.932, 125.0], ["M9", 317.932, 131.0], ["M9", 367.932, 119.0], ["M9", 367.932, 125.0], ["M9", 367.932, 131.0], ["M9", 17.932, 169.0], ["M9", 17.932, 175.0], ["M9", 17.932, 181.0], ["M9", 67.932, 169.0], ["M9", 67.932, 175.0], ["M9", 67.932, 181.0], ["M9", 117.932, 169.0], ["M9", 117.932, 175.0], ["M9", 117.932, 181.0], ["M9", 167.932, 169.0], ["M9", 167.932, 175.0], ["M9", 167.932, 181.0], ["M9", 217.932, 169.0], ["M9", 217.932, 175.0], ["M9", 217.932, 181.0], ["M9", 267.932, 169.0], ["M9", 267.932, 175.0], ["M9", 267.932, 181.0], ["M9", 317.932, 169.0], ["M9", 317.932, 175.0], ["M9", 317.932, 181.0], ["M9", 367.932, 169.0], ["M9", 367.932, 175.0], ["M9", 367.932, 181.0], ["M9", 17.932, 219.0], ["M9", 17.932, 225.0], ["M9", 17.932, 231.0], ["M9", 67.932, 219.0], ["M9", 67.932, 225.0], ["M9", 67.932, 231.0], ["M9", 117.932, 219.0], ["M9", 117.932, 225.0], ["M9", 117.932, 231.0], ["M9", 167.932, 219.0], ["M9", 167.932, 225.0], ["M9", 167.932, 231.0], ["M9", 217.932, 219.0], ["M9", 217.932, 225.0], ["M9", 217.932, 231.0], ["M9", 267.932, 219.0], ["M9", 267.932, 225.0], ["M9", 267.932, 231.0], ["M9", 317.932, 219.0], ["M9", 317.932, 225.0], ["M9", 317.932, 231.0], ["M9", 367.932, 219.0], ["M9", 367.932, 225.0], ["M9", 367.932, 231.0], ["M9", 17.932, 269.0], ["M9", 17.932, 275.0], ["M9", 17.932, 281.0], ["M9", 67.932, 269.0], ["M9", 67.932, 275.0], ["M9", 67.932, 281.0], ["M9", 117.932, 269.0], ["M9", 117.932, 275.0], ["M9", 117.932, 281.0], ["M9", 167.932, 269.0], ["M9", 167.932, 275.0], ["M9", 167.932, 281.0], ["M9", 217.932, 269.0], ["M9", 217.932, 275.0], ["M9", 217.932, 281.0], ["M9", 267.932, 269.0], ["M9", 267.932, 275.0], ["M9", 267.932, 281.0], ["M9", 317.932, 269.0], ["M9", 317.932, 275.0], ["M9", 317.932, 281.0], ["M9", 367.932, 269.0], ["M9", 367.932, 275.0], ["M9", 367.932, 281.0], ["M9", 17.932, 319.0], ["M9", 17.932, 325.0], ["M9", 17.932, 331.0], ["M9", 67.932, 319.0], ["M9", 67.932, 325.0], ["M9", 67.932, 331.0], ["M9", 117.932, 319.0], ["M9", 117.932, 325.0], ["M9", 117.932, 331.0], ["M9", 167.932, 319.0], ["M9", 167.932, 325.0], ["M9", 167.932, 331.0], ["M9", 217.932, 319.0], ["M9", 217.932, 325.0], ["M9", 217.932, 331.0], ["M9", 267.932, 319.0], ["M9", 267.932, 325.0], ["M9", 267.932, 331.0], ["M9", 317.932, 319.0], ["M9", 317.932, 325.0], ["M9", 317.932, 331.0], ["M9", 367.932, 319.0], ["M9", 367.932, 325.0], ["M9", 367.932, 331.0], ["M9", 17.932, 369.0], ["M9", 17.932, 375.0], ["M9", 17.932, 381.0], ["M9", 67.932, 369.0], ["M9", 67.932, 375.0], ["M9", 67.932, 381.0], ["M9", 117.932, 369.0], ["M9", 117.932, 375.0], ["M9", 117.932, 381.0], ["M9", 167.932, 369.0], ["M9", 167.932, 375.0], ["M9", 167.932, 381.0], ["M9", 217.932, 369.0], ["M9", 217.932, 375.0], ["M9", 217.932, 381.0], ["M9", 267.932, 369.0], ["M9", 267.932, 375.0], ["M9", 267.932, 381.0], ["M9", 317.932, 369.0], ["M9", 317.932, 375.0], ["M9", 317.932, 381.0], ["M9", 367.932, 369.0], ["M9", 367.932, 375.0], ["M9", 367.932, 381.0], ["M9", 17.932, 419.0], ["M9", 17.932, 425.0], ["M9", 17.932, 431.0], ["M9", 67.932, 419.0], ["M9", 67.932, 425.0], ["M9", 67.932, 431.0], ["M9", 117.932, 419.0], ["M9", 117.932, 425.0], ["M9", 117.932, 431.0], ["M9", 167.932, 419.0], ["M9", 167.932, 425.0], ["M9", 167.932, 431.0], ["M9", 217.932, 419.0], ["M9", 217.932, 425.0], ["M9", 217.932, 431.0], ["M9", 267.932, 419.0], ["M9", 267.932, 425.0], ["M9", 267.932, 431.0], ["M9", 317.932, 419.0], ["M9", 317.932, 425.0], ["M9", 317.932, 431.0], ["M9", 367.932, 419.0], ["M9", 367.932, 425.0], ["M9", 367.932, 431.0], ["M9", 167.932, 15.576], ["M9", 167.932, 21.576], ["M9", 167.932, 27.576], ["M9", 217.932, 15.576], ["M9", 217.932, 21.576], ["M9", 217.932, 27.576], ["M9", 192.932, 2.0], ["M9", 192.932, 8.0], ["M9", 192.932, 14.0]]
sources.VSS = [["M9", 30.432, 44.0], ["M9", 30.432, 50.0], ["M9", 30.432, 56.0], ["M9", 80.432, 44.0], ["M9", 80.432, 50.0], ["M9", 80.432, 56.0], ["M9", 130.432, 44.0], ["M9", 130.432, 50.0], ["M9", 130.432, 56.0], ["M9", 180.432, 44.0], ["M9", 180.432, 50.0], ["M9", 180.432, 56.0], ["M9", 230.432, 44.0], ["M9", 230.432, 50.0], ["M9", 230.432, 56.0], ["M9", 280.432, 44.0], ["M9", 280.432, 50.0], ["M9", 280.432, 56.0], ["M9", 330.432, 44.0], ["M9", 330.432, 50.0], ["M9", 330.432, 56.0], ["M9", 380.432, 44.0], ["M9", 380.432, 50.0], ["M9", 380.432, 56.0], ["M9", 30.432, 94.0], ["M9", 30.432, 100.0], ["M9", 30.432, 106.0], ["M9", 80.432, 94.0], ["M9", 80.432, 100.0], ["M9", 80.432, 106.0], ["M9", 130.432, 94.0], ["M9", 130.432, 100.0], ["M9", 130.432, 106.0], ["M9", 180.432, 94.0], ["M9", 180.432, 100.0], ["M9", 180.432, 106.0], ["M9", 230.432, 94.0], ["M9", 230.432, 100.0], ["M9", 230.432, 106.0], ["M9", 280.432, 94.0], ["M9", 280.432, 100.0], ["M9", 280.432, 106.0], ["M9", 330.432, 94.0], ["M9", 330.432, 100.0], ["M9", 330.432, 106.0], ["M9", 380.432, 94.0], ["M9", 380.432, 100.0], ["M9", 380.432, 106.0], ["M9", 30.432, 144.0], ["M9", 30.432, 150.0], ["M9", 30.432, 156.0], ["M9", 80.432, 144.0], ["M9", 80.432, 150.0], ["M9", 80.432, 156.0], ["M9", 130.432, 144.0], ["M9", 130.432, 150.0], ["M9", 130.432, 156.0], ["M9", 180.432, 144.0], ["M9", 180.432, 150.0], ["M9", 180.432, 156.0], ["M9", 230.432, 144.0], ["M9", 230.432, 150.0], ["M9", 230.432, 156.0], ["M9", 280.432, 144.0], ["M9", 280.432, 150.0], ["M9", 280.432, 156.0], ["M9", 330.432, 144.0], ["M9", 330.432, 150.0], ["M9", 330.432, 156.0], ["M9", 380.432, 144.0], ["M9", 380.432, 150.0], ["M9", 380.432, 156.0], ["M9", 30.432, 194.0], ["M9", 30.432, 200.0], ["M9", 30.432, 206.0], ["M9", 80.432, 194.0], ["M9", 80.432, 200.0], ["M9", 80.432, 206.0], ["M9", 130.432, 194.0], ["M9", 130.432, 200.0], ["M9", 130.432, 206.0], ["M9", 180.432, 194.0], ["M9", 180.432, 200.0], ["M9", 180.432, 206.0], ["M9", 230.432, 194.0], ["M9", 230.432, 200.0], ["M9", 230.432, 206.0], ["M9", 280.432, 194.0], ["M9", 280.432, 200.0], ["M9", 280.432, 206.0], ["M9", 330.432, 194.0], ["M9", 330.432, 200.0], ["M9", 330.432, 206.0], ["M9", 380.432, 194.0], ["M9", 380.432, 200.0], ["M9", 380.432, 206.0], ["M9", 30.432, 244.0], ["M9", 30.432, 250.0], ["M9", 30.432, 256.0], ["M9", 80.432, 244.0], ["M9", 80.432, 250.0], ["M9", 80.432, 256.0], ["M9", 130.432, 244.0], ["M9", 130.432, 250.0], ["M9", 130.432, 256.0], ["M9", 180.432, 244.0], ["M9", 180.432, 250.0], ["M9", 180.432, 256.0], ["M9", 230.432, 244.0], ["M9", 230.432, 250.0], ["M9", 230.432, 256.0], ["M9", 280.432, 244.0], ["M9", 280.432, 250.0], ["M9", 280.432, 256.0], ["M9", 330.432, 244.0], ["M9", 330.432, 250.0], ["M9", 330.432, 256.0], ["M9", 380.432, 244.0], ["M9", 380.432, 250.0], ["M9", 380.432, 256.0], ["M9", 30.432, 294.0], ["M9", 30.432, 300.0], ["M9", 30.432, 306.0], ["M9", 80.432, 294.0], ["M9", 80.432, 300.0], ["M9", 80.432, 306.0], ["M9", 130.432, 294.0], ["M9", 130.432, 300.0], ["M9", 130.432, 306.0], ["M9", 180.432, 294.0], ["M9", 180.432, 300.0], ["M9", 180.432, 306.0], ["M9", 230.432, 294.0], ["M9", 230.432, 300.0], ["M9", 230.432, 306.0], ["M9", 280.432, 294.0], ["M9", 280.432, 300.0], ["M9", 280.432, 306.0], ["M9", 330.432, 294.0], ["M9", 330.432, 300.0], ["M9", 330.432, 306.0], ["M9", 380.432, 294.0], ["M9", 380.432, 300.0], ["M9", 380.432, 306.0], ["M9", 30.432, 344.0], ["M9", 30.432, 350.0], ["M9", 30.432, 356.0], ["M9", 80.432, 344.0], ["M9", 80.432, 350.0], ["M9", 80.432, 356.0], ["M9", 130.432, 344.0], ["M9", 130.432, 350.0], ["M9", 130.432, 356.0], ["M9", 180.432, 344.0], ["M9", 180.432, 350.0], ["M9", 180.432, 356.0], ["M9", 230.432, 344.0], ["M9", 230.432, 350.0], ["M9", 230.432, 356.0], ["M9", 280.432, 344.0], ["M9", 280.432, 350.0], ["M9", 280.432, 356.0], ["M9", 330.432, 344.0], ["M9", 330.432, 350.0], ["M9", 330.432, 356.0], ["M9", 380.432, 344.0], ["M9", 380.432, 350.0], ["M9", 380.432, 356.0], ["M9", 30.432, 394.0], ["M9", 30.432, 400.0], ["M9", 30.432, 406.0], ["M9", 80.432, 394.0], ["M9", 80.432, 400.0], ["M9", 80.432, 406.0], ["M9", 130.432, 394.0], ["M9", 130.432, 400.0], ["M9", 130.432, 406.0], ["M9", 180.432, 394.0], ["M9", 180.432, 400.0], ["M9", 180.432, 406.0], ["M9", 230.432, 394.0], ["M9", 230.432, 400.0], ["M9", 230.432, 406.0], ["M9", 280.432, 394.0], ["M9", 280.432, 400.0], ["M9", 280.432, 406.0], ["M9", 330.432, 394.0], ["M9", 330.432, 400.0], ["M9", 330.432, 406.0], ["M9", 380.432, 394.0], ["M9", 380.432, 400.0], ["M9", 380.432, 406.0], ["M9", 155.432, 15.576], ["M9", 155.432, 21.576], ["M9", 155.432, 27.576], ["M9", 230.432, 15.576], ["M9", 230.432, 21.576], ["M9", 230.432, 27.576], ["M9", 180.432, 2.0], ["M9", 180.432, 8.0], ["M9", 180.432, 14.0]]

