# Timing model of the tile at one corner for the top, written from the tile's own database until the tile
# flow writes its views. One corner is loaded a session, so the model keeps that corner's clock-to-output.
source flow/common/platform.tcl
set corner $::env(TILE_CORNER)
read_db $::env(TILE_DB)
read_corners [dict create $corner [dict get {slow SS fast FF} $corner]]
set_flow_rc

# The port driver would be counted into every arc of the model, so the inputs are driven ideally here.
set func_sdc constraints/vtx_tile.func.sdc
source $func_sdc
set_drive 0 [all_inputs]

# Placement parasitics, since a routed stage may hold repair buffers that its guides don't cover yet.
estimate_parasitics -placement
write_timing_model -library_name vtx_tile_$corner build/vtx_top/tile/vtx_tile_$corner.lib
