# vtx_top detailed placement
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/3_1_global_place.odb
read_top_libs
set_flow_rc
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use

detailed_placement

# Legalization stretches a few long nets, mostly those that cross the array, so they are repaired again
# and the new buffers legalized. A wire longer than 120 um, a tile and its channel, gets a repeater.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 120
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_top

# reports and checkpoint
estimate_parasitics -placement
set file $report_dir/3_place.txt
report_worst_slack -max > $file
report_tns >> $file
report_worst_slack -min >> $file
report_check_types -max_slew -max_capacitance -max_fanout >> $file

# utilization of the rows by the top's own cells, taps included
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set handle [open $file a]
puts $handle [format "cells %d, cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/3_place_setup.txt
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
