# vtx_top detailed route and fill
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/5_groute.odb

# Fill and decap go in before routing, so the router sees their metal.
set fill_masters {}
foreach flavour $threshold_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter 40

write_db $build_dir/6_route.odb
