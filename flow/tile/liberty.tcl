# vtx_tile timing view of one corner (TILE_CORNER slow, typical or fast), each in a session of its own
# because a session with several corners gives every view the slow clock-to-output
source flow/tile/settings.tcl
source flow/common/platform.tcl

set corner $::env(TILE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_views
read_corners [list $corner $process]
read_db $build_dir/9_1_eco.odb
read_spef $view_dir/vtx_tile.spef

# the functional constraints without their port driver
set ::clock_tree_built 1
source flow/common/timing_view.tcl
read_sdc_without_driver $func_sdc

write_timing_model -library_name vtx_tile_$corner -cell_name vtx_tile $view_dir/vtx_tile_$corner.lib
