# vtx_tile hold ECO on the routed database, timed with parasitics extracted as at sign-off
source flow/tile/settings.tcl
source flow/common/platform.tcl

read_views
read_corners $slow_fast
read_db $build_dir/9_route.odb
read_spef -corner slow $build_dir/9_route.spef
read_spef -corner fast $build_dir/9_route.spef

# The port budgets count from the mean register arrival at the time the SDC is read, so the parasitics
# come first, as at sign-off.
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_flow_dont_use
report_worst_slack -min -digits 1

# cells and places before the edit
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance are repaired on the extracted wires at both corners before hold, and any setup
# that the repair costs is won back. A fanout limit here split a select net into trees of BUFx2 and
# missed setup by 179 ps (tile run 34).
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move, so that the other nets keep guides that fit their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal net loses its wires and keeps its guide. Rerouting only the nets of new and moved cells
# stopped in the router's second pass with DRT-1231, a pin without an access point on a net that had
# kept its wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr unrouted
}
puts "eco: $unrouted nets to route"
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
