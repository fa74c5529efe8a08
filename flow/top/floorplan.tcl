# vtx_top floorplan: tile array, SRAMs, pins, taps and power grid
source flow/top/setup.tcl

read_top_lefs
read_top_libs
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_rc
read_sdc $func_sdc

source flow/common/scan_swap.tcl

# outline from the tile abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set tile_master [[ord::get_db] findMaster vtx_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The pitch is the snap step nearest to a tile and a channel, so a channel stays within a step of 8 um.
set pitch_x [expr {round(($tile_width + $channel) / $tile_snap_x) * $tile_snap_x}]
set pitch_y [expr {round(($tile_height + $channel) / $tile_snap_y) * $tile_snap_y}]
if {$pitch_x - $tile_width > $channel_max || $pitch_y - $tile_height > $channel_max} {
  error "channels of [expr {$pitch_x - $tile_width}] and [expr {$pitch_y - $tile_height}] um exceed $channel_max um"
}
set array_width [expr {3 * $pitch_x + $tile_width}]
set array_height [expr {3 * $pitch_y + $tile_height}]

# The core sits eight sites and two rows inside the die, so the edge pins keep clear of the rows.
set core_x0 [expr {8 * $site_width}]
set core_y0 [expr {2 * $row_height}]
set array_x0 [snap_up [expr {$core_x0 + $side_margin}] $tile_snap_x]
set array_y0 [snap_up [expr {$core_y0 + $south_strip + $channel}] $tile_snap_y]
set core_x1 [snap_up [expr {$array_x0 + $array_width + $side_margin}] $site_width]
set core_y1 [snap_up [expr {$array_y0 + $array_height + $north_row}] $row_height]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: tile %.3f x %.3f um, pitch %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $pitch_x $pitch_y $die_x1 $die_y1]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# tile array
# A tile's grid position is read from its tile_id straps: a TIEHI on bit k sets it.
proc tie_value {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not tied"
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match TIEHI* $master_name]} {
      return 1
    }
    if {[string match TIELO* $master_name]} {
      return 0
    }
  }
  error "[$inst getName]/$pin is not driven by a tie cell"
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtx_tile"} {
    continue
  }
  set id 0
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    set id [expr {2 * $id + [tie_value $inst "tile_id\[$bit\]"]}]
  }
  set row [expr {$id >> 2}]
  set column [expr {$id & 3}]
  if {[dict exists $tiles $id]} {
    error "tiles [dict get $tiles $id] and [$inst getName] share tile_id $id"
  }
  dict set tiles $id [$inst getName]
  set x [expr {$array_x0 + $column * $pitch_x}]
  set y [expr {$array_y0 + $row * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts "tile ($row,$column) [$inst getName] at $x $y"
}
if {[dict size $tiles] != 16} {
  error "found [dict size $tiles] tiles, expected 16"
}

# SRAMs
# The two station SRAMs stand upright on the south edge with their pin edges facing each other across
# the distributor. The left one is mirrored so that its pins face east.
set centre_x [expr {$die_x1 / 2}]
set station_srams {}
set stub_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 { lappend station_srams [$inst getName] }
    fakeram7_64x28 { lappend stub_srams [$inst getName] }
  }
}
set station_srams [lsort $station_srams]
if {[llength $station_srams] != 2 || [llength $stub_srams] != 1} {
  error "expected two fakeram7_256x34 and one fakeram7_64x28, found $station_srams and $stub_srams"
}
set station_master [[ord::get_db] findMaster fakeram7_256x34]
set station_width [expr {double([$station_master getWidth]) / $dbu}]
set left_x [snap_up [expr {$centre_x - $sram_gap / 2 - $station_width}] $site_width]
set right_x [snap_up [expr {$centre_x + $sram_gap / 2}] $site_width]
# The SRAM pins lie on the M4 pitch from the macro's origin, so the macros snap to the tiles' grid in y and
# their pins land on the top's M4 tracks. Off the tracks, the detailed router found no path into some of
# them (DRT-0255).
set sram_y [snap_up $core_y0 $tile_snap_y]
place_macro -macro_name [lindex $station_srams 0] -location [list $left_x $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $station_srams 1] -location [list $right_x $sram_y] -orientation R0 -exact

# The stub SRAM sits low in the middle of the gap, its pins facing west into the distributor.
set stub_master [[ord::get_db] findMaster fakeram7_64x28]
set stub_width [expr {double([$stub_master getWidth]) / $dbu}]
set stub_x [snap_up [expr {$centre_x - $stub_width / 2}] $site_width]
place_macro -macro_name [lindex $stub_srams 0] -location [list $stub_x $sram_y] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# The links enter on the north edge above the middle two columns, with the scan pins of the two upper
# tile rows beside them. Everything else leaves on the south edge: clk in the middle, the register interface west of
# it, the candidates east of it, and the other tiles' scan pins under their column.
proc edge_region {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}
set_io_pin_constraint -pin_names [get_ports link_*] \
  -region [edge_region top [expr {$array_x0 + $pitch_x}] [expr {$array_x0 + 2 * $pitch_x + $tile_width}]]
set_io_pin_constraint -pin_names [get_ports {s_axi_* rst_n}] \
  -region [edge_region bottom [expr {$centre_x - 150}] [expr {$centre_x - 10}]]
set_io_pin_constraint -pin_names [get_ports {cand_* scan_en test_mode}] \
  -region [edge_region bottom [expr {$centre_x + 10}] [expr {$centre_x + 60}]]
set top_chains {}
for {set chain 64} {$chain < 72} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $top_chains] \
  -region [edge_region bottom [expr {$centre_x + 60}] [expr {$centre_x + 100}]]
# Rows 0 and 1 have their scan pins on the south edge under the column. Rows 2 and 3 have them on the
# north edge next to the tile's west side, clear of the link pins, because from the south edge their
# scan_out paths (300 to 400 um) missed the output budget by up to 25 ps after the tree (row 3) and 11 ps
# after global route (row 2).
set link_x1 [expr {$array_x0 + 2 * $pitch_x + $tile_width}]
set north_scan_regions [list \
  [list $array_x0 [expr {$array_x0 + 30}]] \
  [list [expr {$array_x0 + $pitch_x - 30}] [expr {$array_x0 + $pitch_x}]] \
  [list $link_x1 [expr {$array_x0 + 3 * $pitch_x}]] \
  [list [expr {$array_x0 + 3 * $pitch_x}] [expr {$array_x0 + 3 * $pitch_x + 30}]]]
for {set column 0} {$column < 4} {incr column} {
  set south {}
  set north {}
  for {set row 0} {$row < 4} {incr row} {
    set tile [expr {4 * $row + $column}]
    for {set lane 0} {$lane < 4} {incr lane} {
      set chain [expr {4 * $tile + $lane}]
      if {$row < 2} {
        lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
      } else {
        lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
    }
  }
  set x [expr {$array_x0 + $column * $pitch_x}]
  set_io_pin_constraint -pin_names [get_ports $south] -region [edge_region bottom $x [expr {$x + 30}]]
  set_io_pin_constraint -pin_names [get_ports $north] -region [edge_region top {*}[lindex $north_scan_regions $column]]
}
place_pin -pin_name clk -layer $edge_pin_layer -location [list $centre_x 0] -pin_size {0.024 0.48} \
  -force_to_die_boundary
place_pin -pin_name s_axi_aclk -layer $edge_pin_layer -location [list [expr {$centre_x - 2}] 0] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer -min_distance 0.192

# taps, with the rows cut around every macro
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The channels between tile columns and the margins beside the array have no rows, so the global placer
# is kept out of them too.
for {set row 0} {$row < 4} {incr row} {
  set y0 [expr {$array_y0 + $row * $pitch_y - $macro_halo}]
  set y1 [expr {$array_y0 + $row * $pitch_y + $tile_height + $macro_halo}]
  set x0 $core_x0
  for {set column 0} {$column < 4} {incr column} {
    set x1 [expr {$array_x0 + $column * $pitch_x}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set x0 [expr {$x1 + $tile_width}]
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# north row
# Every link pin feeds a flop, directly or through a gate or two. Those cells are put under their pin
# in the row below the north edge and held there through global placement, because the placer diverges
# on a fence this thin. The detailed placer legalizes them inside the row.
set north_y0 [expr {$array_y0 + $array_height + $macro_halo}]
set north_y [expr {$north_y0 + floor(($core_y1 - $north_y0) / 2 / $row_height) * $row_height}]
set group [odb::dbGroup_create $block link_row]
set link_flops 0
set fenced {}
foreach bterm [$block getBTerms] {
  if {![string match link_* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $fenced [$inst getName]]} {
          continue
        }
        dict set fenced [$inst getName] 1
        $group addInst $inst
        set pin_x [expr {[[$bterm getBBox] xCenter]}]
        $inst setLocation [expr {round($pin_x / ($site_width * $dbu)) * round($site_width * $dbu)}] \
          [expr {round($north_y * $dbu)}]
        $inst setPlacementStatus FIRM
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          incr link_flops
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $nets]} {
    error "[$bterm getName] reaches no flop within two gates"
  }
}
puts "north row: $link_flops link flops, [dict size $fenced] cells"

# tile layers closed to the top
# The abstract shows only the tile's own shapes, so without these the top routed through gaps in the
# tiles' M4 and M5, where its vias broke the V4 spacing to the tiles' own vias (invisible in the abstract).
# M4 stays open in a band along the west edge and M5 along the north and south edges, for the pins.
set pin_band 1.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtx_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set band [expr {round($pin_band * $dbu)}]
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  odb::dbObstruction_create $block [$tech findLayer M4] [expr {$x0 + $band}] $y0 $x1 $y1
  odb::dbObstruction_create $block [$tech findLayer M5] $x0 [expr {$y0 + $band}] $x1 [expr {$y1 - $band}]
}

source flow/top/pdn.tcl

# reports and checkpoint
set file [open $report_dir/2_floorplan.txt w]
puts $file [format "die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f x %.3f um" \
  $die_x1 $die_y1 $tile_width $tile_height $pitch_x $pitch_y]
puts $file [format "channels %.3f um between columns, %.3f um between rows" \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "%-40s %-16s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $file
write_db $build_dir/2_floorplan.odb
write_verilog $build_dir/2_floorplan.v
