# vtx_top global placement, scan stitching and electrical repair
source flow/top/setup.tcl

read_db $build_dir/2_floorplan.odb
read_top_libs
set_flow_rc
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use

global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven -timing_driven

# The link cells, held in the north row so far, are left to the detailed placer.
foreach inst [[[ord::get_db_block] findGroup link_row] getInsts] {
  $inst setPlacementStatus PLACED
}
source flow/top/scan_stitch.tcl

# ports and electrical rules
# Case analysis is lifted while the nets are repaired, so the scan enable and test mode trees get
# buffered too. It then holds again, as in functional timing at sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The margins leave room for the small moves of detailed placement.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The placer's and the repair's buffers join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max > $report_dir/3_1_global_place.txt
report_tns >> $report_dir/3_1_global_place.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_1_setup.txt
write_db $build_dir/3_1_global_place.odb
