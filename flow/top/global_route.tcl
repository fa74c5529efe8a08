# vtx_top global route
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/4_cts.odb
read_top_libs $slow_fast
set_flow_rc
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use
protect_clock_nets

# A congestion report is written only where there is congestion, so old ones go first.
file delete {*}[glob -nocomplain $report_dir/5_groute_congestion*.rpt]

# The tiles close M1 to M5 and all of M6 but its free bands, so M7 and those bands cross them. Clock nets
# stay on M4 and above, whose resistance the tree was built for. On M2 and M3 in the channels, the H-tree
# brought the tile clock pins 170 ps later than the tree had estimated (top run 21).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $report_dir/5_groute_congestion_first.rpt -allow_congestion -verbose

# repair on the routed parasitics
# Incremental routing stalled in repair_design for over five minutes here, so the repaired netlist is
# legalized and routed again from scratch. Hold is repaired with the scan pins free as after the tree.
estimate_parasitics -global_routing
file delete $report_dir/5_groute.txt
report_worst_slack -max > $report_dir/5_groute_before_repair.txt
report_worst_slack -min >> $report_dir/5_groute_before_repair.txt
report_tns -min >> $report_dir/5_groute_before_repair.txt
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_top
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt -allow_congestion -verbose

# reports and checkpoint
estimate_parasitics -global_routing
report_top_timing 5_groute [dict keys $slow_fast]
write_db $build_dir/5_groute.odb
write_guides $build_dir/5_groute.guide
write_def $build_dir/5_groute.def
