# vtx_tile pins, placed from the data flow
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Hop ports in the order of the bus and chain fields. The bus enters on the south edge and leaves on the
# north edge; the chain enters on the north edge and leaves on the south edge. Each input and its output
# share one x, so every net between tiles crosses its channel straight.
set fields {bus_a_valid bus_a_index bus_a_data bus_frame bus_reset chain_marker chain_sum0 chain_sum1 chain_sat bus_b_valid bus_b_kind bus_b_index bus_b_data}
set columns {}
foreach field $fields {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${field}_in(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port ${field}_in"
  }
  foreach entry [lsort -integer -index 0 $bits] {
    set input [lindex $entry 1]
    regsub {_in(\[|$)} $input {_out\1} output
    if {[$block findBTerm $output] eq "NULL"} {
      error "pins: $input has no $output"
    }
    lappend columns $input $output
  }
}

# Columns are spread evenly over the edge on M5 tracks.
set m5_pitch 0.048
set m5_offset 0.012
set count [expr {[llength $columns] / 2}]
set step [expr {($side - 2 * $edge_pin_margin) / ($count - 1)}]
set index 0
foreach {input output} $columns {
  set x [expr {$edge_pin_margin + $index * $step}]
  set x [format %.3f [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]]
  if {[string match bus_* $input]} {
    set south $input
    set north $output
  } else {
    set south $output
    set north $input
  }
  place_pin -pin_name $south -layer $edge_pin_layer -location "$x 0" -pin_size {0.024 0.3} -force_to_die_boundary
  place_pin -pin_name $north -layer $edge_pin_layer -location "$x $side" -pin_size {0.024 0.3} -force_to_die_boundary
  incr index
}

# West edge. Chain k runs through a quarter of the tile's height, from the bottom of its strip
# to the top, so its scan pins sit at the ends of that strip. Static and test-control pins sit at the middle.
set m4_pitch 0.048
set m4_offset 0.012
proc west_pin {name y} {
  global m4_pitch m4_offset west_pin_layer
  set y [format %.3f [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]]
  place_pin -pin_name $name -layer $west_pin_layer -location "0 $y" -pin_size {0.3 0.024} -force_to_die_boundary
}
set strip [expr {$side / $scan_chains}]
for {set k 0} {$k < $scan_chains} {incr k} {
  west_pin "scan_in\[$k\]" [expr {$k * $strip + $strip / 4}]
  west_pin "scan_out\[$k\]" [expr {($k + 1) * $strip - $strip / 4}]
}
set static_pins {tile_id[0] tile_id[1] tile_id[2] tile_id[3] scan_en test_mode}
set y [expr {$side / 2 - 2.5}]
foreach name $static_pins {
  west_pin $name $y
  set y [expr {$y + 1.0}]
}

# Clock at the centre on M6, on an M6 track and under an M7 track, so the top reaches it from above.
set layer [$tech findLayer $clock_pin_layer]
set width [$layer getWidth]
set y [expr {round((($side / 2 - 0.016) / 0.064)) * 0.064 + 0.016}]
set x [expr {round((($side / 2 - 0.016) / 0.064)) * 0.064 + 0.016}]
set clock_pin [odb::dbBPin_create [$block findBTerm clk]]
odb::dbBox_create $clock_pin $layer \
  [expr {round(($x - 0.25) * $dbu)}] [expr {round($y * $dbu) - $width / 2}] \
  [expr {round(($x + 0.25) * $dbu)}] [expr {round($y * $dbu) + $width / 2}]
$clock_pin setPlacementStatus FIRM

# Every port must now have a pin.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no pin"
  }
}

write_db $build_dir/3_pins.odb
