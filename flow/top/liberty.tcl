# vtx_top timing view of one corner (TOP_CORNER slow, typical or fast), each in a session of its own
# because a session with several corners gives every view the slow clock-to-output
source flow/top/setup.tcl
set view_dir build/views

set corner $::env(TOP_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/6_final.odb
read_top_libs [list $corner $process]
read_spef $build_dir/6_final.spef

# the functional constraints without their port driver
set ::clock_tree_built 1
source flow/common/timing_view.tcl
read_sdc_without_driver $func_sdc

file mkdir $view_dir
write_timing_model -library_name vtx_top_$corner -cell_name vtx_top $view_dir/vtx_top_$corner.lib
