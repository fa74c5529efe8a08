# vtx_tile floorplan and scan swap
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_verilog $build_dir/1_synth.v
link_design $design

# outline from the synthesised area
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set routed_area [expr {$synth_area * $area_growth}]

# The core side is rounded down to a whole number of rows, which is also a whole number of sites
# (0.27 um), so the routed cells fill at least 57%. A row of margin on every side keeps the outer supply
# rails and their vias inside the tile.
set core_side [expr {floor(sqrt($routed_area / $utilization) / $row_height) * $row_height}]
set side [format %.3f [expr {$core_side + 2 * $row_height}]]
set core_low $row_height
set core_high [format %.3f [expr {$side - $row_height}]]
initialize_floorplan -die_area "0 0 $side $side" -core_area "$core_low $core_low $core_high $core_high" -site $site
source $platform_dir/openRoad/make_tracks.tcl

set file [open $report_dir/floorplan.txt w]
puts $file "synthesised cell area $synth_area um2"
puts $file "expected routed cell area $routed_area um2"
puts $file "tile side $side um, area [expr {$side * $side}] um2"
close $file
puts "floorplan: synthesised $synth_area um2, tile $side x $side um"

source flow/common/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
