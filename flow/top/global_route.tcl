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

# Nets between the strip and the registers in the row channels crossed tile row 0 on M2 and M3 in the
# column channels, where their wire alone set a slew over the limit (top run 24). In the column channels
# and beside the array those layers keep a tenth of their capacity, so such nets climb to M5 or M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set array_y0 [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
set edges [lsort -integer -unique [concat [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]] \
  [lmap box $tile_boxes {$box xMin}] [lmap box $tile_boxes {$box xMax}]]]
set gaps {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set x0 [lindex $edges $i]
  set x1 [lindex $edges [expr {$i + 1}]]
  set inside 0
  foreach box $tile_boxes {
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set inside 1
    }
  }
  if {!$inside && $x1 > $x0} {
    lappend gaps [list $x0 $x1]
  }
}
foreach gap $gaps {
  lassign $gap x0 x1
  set region [list [expr {double($x0) / $dbu}] [expr {double($array_y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($array_y1) / $dbu}]]
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
  }
}
puts "column channels with reduced M2 and M3: [llength $gaps]"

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
