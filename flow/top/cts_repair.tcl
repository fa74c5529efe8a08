# vtx_top timing repair after the clock trees, at the slow and fast corners
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/4_1_cts.odb
read_top_libs $slow_fast
set_flow_rc
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use
protect_clock_nets

# Hold is repaired with scan enable and test mode free, so that the shift paths get their buffers too. The
# hold margin covers the skew between the top's registers and the tiles' own flops.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_top

# reports and checkpoint
estimate_parasitics -placement
set file $report_dir/4_cts.txt
set handle [open $file w]
puts $handle [format "registers clk %.1f ps, axi_clk %.1f ps at the slow corner" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
close $handle
report_top_timing 4_cts [dict keys $slow_fast]
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
