# vtx_top ECO 1 final database, netlist, DEF and parasitics
source flow/top/setup.tcl
source flow/top/steps.tcl
source flow/common/extraction.tcl
source flow/eco1/steps.tcl

read_db build/vtx_top_eco1/3_repair.odb
check_routed_nets
read_top_libs $slow_fast
set build_dir build/vtx_top_eco1
set report_dir $build_dir/reports

write_db $build_dir/5_final.odb
# The DEF is written before extraction, which drops the router's patches.
write_def $build_dir/5_final.def
write_verilog $build_dir/5_final.v

extract_routed $build_dir/5_final.spef
foreach corner [dict keys $slow_fast] {
  read_spef -corner $corner $build_dir/5_final.spef
}

# routed timing with the flow's own extraction
# The port budgets count from the mean register arrival when the SDC is read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $func_sdc
file delete $report_dir/5_final.txt
report_top_timing 5_final [dict keys $slow_fast]
report_design_area
