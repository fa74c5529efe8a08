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

# hand-off views, committed and compared with each rebuild
[[rebuilt]]
committed = "views/vtx_tile.lef"
built = "build/vtx_tile/views/vtx_tile.lef"

[[rebuilt]]
committed = "views/vtx_tile_*.lib"
built = "build/vtx_tile/views/vtx_tile_*.lib"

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

# Faults of the own checks, each planted in signoff's copy of the project. A fault's build damages the
# copy's build folder in place. The scan flush runs the script with make's arguments but without make,
# which would first remake the tile database that a copy leaves out.
[[fault]]
name = "scan_tile_cut"
build = "python3 tests/own/faults/cut_scan.py build/own_checks/vtx_tile_9_1_eco.v"
command = "tests/own/scan_shift.sh -t vtx_tile -w build/own_checks/scan_tile 4 build/own_checks/vtx_tile_9_1_eco.v"
says = "so the chain is cut or longer"
needs = ["build/own_checks/vtx_tile_9_1_eco.v"]

[[fault]]
name = "tile_area_slvt"
build = "FAULT=slvt FAULT_DB=build/vtx_tile/9_1_eco.odb openroad -exit -no_init -no_splash -threads 1 tests/own/faults/damage_db.tcl"
command = "make own-tile-area"
says = "FAIL slvt_share"
needs = ["build/vtx_tile/9_1_eco.odb"]

# floorplan and scan targets, and the constraints, on the globally placed tile as in CI
[[fault]]
name = "tile_targets_open_scan"
build = "FAULT=open_scan_input FAULT_DB=build/vtx_tile/5_gplace.odb openroad -exit -no_init -no_splash -threads 1 tests/own/faults/damage_db.tcl"
command = "TILE_MODE=targets openroad -exit -no_init -no_splash -threads 2 flow/checks/tile_targets.tcl"
says = "FAIL scan_chains"
needs = ["build/vtx_tile/5_gplace.odb"]

[[fault]]
name = "tile_constraints_hop_outputs"
patch = "tests/own/faults/hop_outputs_unconstrained.patch"
command = "TILE_MODE=func openroad -exit -no_init -no_splash -threads 2 flow/checks/tile_constraints.tcl"
says = "FAIL constrained_func"
needs = ["build/vtx_tile/5_gplace.odb"]
