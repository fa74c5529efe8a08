# vtx_tile hand-off netlist, DEF and parasitics from the routed tile after its ECO
source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/extraction.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/9_1_eco.odb

# The DEF is written before extraction, which drops the router's patches.
write_def $view_dir/vtx_tile.def

extract_routed $view_dir/vtx_tile.spef
foreach corner [dict keys $slow_fast] {
  read_spef -corner $corner $view_dir/vtx_tile.spef
}
write_verilog $view_dir/vtx_tile.v

# routed timing
# The port budgets count from the mean register arrival when the SDC is read, so the parasitics come first.
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set file $report_dir/route_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_design_area
save_image -resolution 0.1 $build_dir/9_1_eco.png
