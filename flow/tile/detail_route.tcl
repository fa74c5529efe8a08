# vtx_tile detailed route and fill
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_db $build_dir/8_groute.odb

# Fill and decap go in before routing, so the router sees their metal. Each flavour needs its own, since
# a gap takes fill of its neighbours' implant.
set fill_masters {}
foreach flavour $threshold_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement

set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_clock_layer-$top_signal_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64

write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
