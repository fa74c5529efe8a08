# vtx_tile clock tree from the centre pin, then setup and hold repair at both corners
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/6_place.odb
source flow/tile/constraints.tcl

estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
source flow/tile/constraints.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set file $report_dir/cts_timing.txt
report_clock_skew > $file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_design_area

# new and resized cells on the supplies
global_connect

write_db $build_dir/7_cts.odb
