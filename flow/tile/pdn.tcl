# vtx_tile taps, power grid and the M6 bands of the top
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_db $build_dir/3_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The tile is cut into sections, and the middle of each, a third of its M6 tracks, is a band that the
# top routes on M6. The M6 straps come in pairs a sixth of a section from each section edge, so none
# enters a band, and the clock pin at the centre (a section edge, with an even count) lies between two pairs.
set section [expr {$side / $band_sections}]
set pair [expr {2 * 0.288 + 0.096}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 5.4 um from the west edge, and one more pair at the east edge. The M5 pins of the north
# and south edges start 2 um in from the corners, and a pair that crosses a pin there loses its vias to
# the outer row's rail, so both edge pairs sit within that margin. On the 87.21 um tile the last regular
# pair ended 5.1 um short of the east edge, and the static drop there reached 0.51% (VDD) and 0.56% (VSS)
# against 0.5% (tile run 30). Pairs centred on the core instead lost the south rail's vias at the
# corners, and VSS read 0.97% there (tile run 32).
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set strap_pitch 5.4
set strap_pair [expr {2 * 0.12 + 0.072}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
set last_pair [expr {0.3 + int(($core_width - 0.3 - $strap_pair) / $strap_pitch) * $strap_pitch + $strap_pair}]
if {$core_width - $last_pair > $strap_pitch / 2} {
  add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$core_width - 0.3 - $strap_pair}]]
}
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch [format %.3f $section] \
  -offset [format %.3f [expr {$section / 6 - $pair / 2}]]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch [format %.3f $section] \
  -offset [format %.3f [expr {5 * $section / 6 - $pair / 2}]]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# bands, kept free of tile routing
set m6 [$tech findLayer M6]
set file [open $report_dir/bands.txt w]
for {set k 0} {$k < $band_sections} {incr k} {
  set bottom [expr {round(($k + (1 - $band_share) / 2) * $section * $dbu)}]
  set top [expr {round(($k + (1 + $band_share) / 2) * $section * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $bottom [expr {round($side * $dbu)}] $top
  puts $file "M6 band [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]"
}
close $file

write_db $build_dir/4_pdn.odb
