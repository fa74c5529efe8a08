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
