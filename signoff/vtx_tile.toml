include = "signoff/vtx_tile.limits.toml"
design = "designs/vtx_tile.json"

# the routed database after the hold ECO; -D routed=9_route.odb judges it before
[vars]
routed = "9_1_eco.odb"

[files]
synth = "build/vtx_tile/1_synth.v"
odb = "build/vtx_tile/$routed"
gds = "build/vtx_tile/views/vtx_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile.shift.sdc"]

# The tile is tested in the top's bench, which holds the event buffers.
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["chain_marker_in"]
reason = "every tile makes its own chain marker from its frame marker, so the marker from the north is not needed"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test logic beyond its scan chains, which scan_en alone selects"

# Column bus and reduction chain, one hop: 490 ps outside the tile on each side, and 125 ps of
# hold margin asked of the path inside the driving tile for the neighbour skew
[[timing.port]]
name = ["bus_*_in", "chain_*_in"]
modes = ["func", "shift"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["bus_*_out", "chain_*_out"]
modes = ["func", "shift"]
output_ns = [-0.125, 0.49]

# tile position, tied to constants at the top
[[timing.port]]
name = ["tile_id"]
modes = ["func", "shift"]
input_ns = [0.0, 0.1]

# test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
