# vtx_tile global route on M2 to M6, with the M6 bands blocked
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl

set_global_routing_layer_adjustment $bottom_signal_layer-$top_signal_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set file $report_dir/groute_timing.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_design_area

# new and resized cells on the supplies
global_connect

write_db $build_dir/8_groute.odb
