# Slow-corner timing model of the tile for the top, written from the tile's own database until the tile
# flow writes its views. One corner is loaded, so the model keeps the slow clock-to-output alone.
source flow/common/platform.tcl
read_db $::env(TILE_DB)
read_corners {slow SS}
set_flow_rc

# The port driver would be counted into every arc of the model, so the inputs are driven ideally here.
set func_sdc constraints/vtx_tile.func.sdc
source $func_sdc
set_drive 0 [all_inputs]

# Placement parasitics, since a routed stage may hold repair buffers that its guides don't cover yet.
estimate_parasitics -placement
write_timing_model -library_name vtx_tile_slow build/vtx_top/tile/vtx_tile_slow.lib
