# vtx_tile placement repair and detailed placement
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/5_gplace.odb
source flow/tile/constraints.tcl

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set file $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $file
report_checks -path_delay max -scenes slow -format end -group_path_count 30 -digits 1 >> $file
report_checks -path_delay min -scenes fast -format end -group_path_count 30 -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
save_image -resolution 0.1 $build_dir/6_place.png

# new and resized cells on the supplies
global_connect

write_db $build_dir/6_place.odb
