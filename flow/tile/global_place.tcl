# vtx_tile global placement, scan chains and port buffers
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/4_pdn.odb
source flow/tile/constraints.tcl

# Hop registers. The bus register stands at the south edge under its input pin and the chain register at
# the north edge under its input pin, so each drives its output straight across the tile and the path in
# from the neighbour stays short. They hold still through global placement and are legalised later.
set block [ord::get_db_block]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set core_left [[$block getCoreArea] xMin]
proc output_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register drives $port"
}
set hop_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(bus|chain)_(.*)_in(\[\d+\])?$} [$bterm getName] -> kind field bit]} {
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend hop_inputs [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $kind ${kind}_${field}_out$bit]
  }
}

# Neighbouring registers alternate between two rows, since a flop is wider than the pin pitch.
set hop_registers {}
set count {bus 0 chain 0}
foreach entry [lsort -integer -index 0 $hop_inputs] {
  lassign $entry pin_x kind output
  set flop [output_register $output]
  set slot [expr {[dict get $count $kind] % 2}]
  dict incr count $kind
  set row [lindex $rows [expr {$kind eq "bus" ? 1 + 2 * $slot : [llength $rows] - 2 - 2 * $slot}] 0]
  set x [expr {$core_left + round(($pin_x - [[$flop getMaster] getWidth] / 2 - $core_left) / double($site_step)) * $site_step}]
  $flop setOrient [$row getOrient]
  $flop setLocation $x [lindex [$row getOrigin] 1]
  $flop setPlacementStatus FIRM
  lappend hop_registers $flop
}
puts "hop registers: [llength $hop_registers] placed at their input pins"

global_placement -timing_driven -routability_driven -density $place_density
foreach flop $hop_registers {
  $flop setPlacementStatus PLACED
}

# chains follow the placement
set chain_file $build_dir/scan_chains.txt
source flow/common/scan_stitch.tcl

# Every port gets a buffer of its own, and the nets meet slew, capacitance and fanout limits. The
# margins allow for the extracted wires: a BUFx10 that this repair gave 87 loads met the limit here and
# missed it by 16 ps at FF after routing (tile run 30), and a later repair cannot split it without
# timing (tile run 34).
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 10

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# new and resized cells on the supplies
global_connect

write_db $build_dir/5_gplace.odb
