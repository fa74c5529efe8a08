include = "signoff/vtx_top.limits.toml"
design = "design.json"

# core and register clocks share one source, aligned at every other core edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/vtx_top/1_synth.v"
odb = "build/vtx_top/6_final.odb"
gds = "build/vtx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_top.shift.sdc"]

# event buffers, with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# hardened tile
[[macro]]
name = "vtx_tile"
lef = "build/vtx_tile/views/vtx_tile.lef"
gds = "build/vtx_tile/views/vtx_tile.gds"
lib = { slow = "build/vtx_tile/views/vtx_tile_slow.lib", typical = "build/vtx_tile/views/vtx_tile_typical.lib", fast = "build/vtx_tile/views/vtx_tile_fast.lib" }

# scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "reset pins, synchronised at both edges in their own domain"
