include = "signoff/vtx_tile.limits.toml"
design = "designs/vtx_tile.json"

[files]
synth = "build/vtx_tile/1_synth.v"
odb = "build/vtx_tile/6_final.odb"
gds = "build/vtx_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtx_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Column bus and reduction chain, one hop: 490 ps outside the tile on each side, and 125 ps of
# hold margin asked of the path inside the driving tile for the neighbour skew
[[timing.port]]
name = ["bus_*_in", "chain_*_in"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["bus_*_out", "chain_*_out"]
modes = ["func"]
output_ns = [-0.125, 0.49]

# tile position, tied to constants at the top
[[timing.port]]
name = ["tile_id"]
modes = ["func"]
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
