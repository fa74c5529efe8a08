# vtx_tile hold ECO on the routed database, timed with the sign-off command's parasitics
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/9_route.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_flow_dont_use

set spef_dir $::env(ECO_SPEF_DIR)
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef
report_worst_slack -min -digits 1

# cells and places before the edit
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Nets of new or moved cells lose their wires, so the router takes them again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to reroute"
global_route -end_incremental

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
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64

write_db $build_dir/9_1_eco.odb
