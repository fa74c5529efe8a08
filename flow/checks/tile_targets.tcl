# Floorplan and scan targets of the placed tile and the flow settings
source flow/tile/settings.tcl
source flow/common/platform.tcl

set odb_file $build_dir/5_gplace.odb
if {[info exists ::env(TILE_ODB)]} {
  set odb_file $::env(TILE_ODB)
}
set failures 0
set checks 0
proc check {name condition detail} {
  global failures checks
  incr checks
  if {$condition} {
    puts "ok   $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_views
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set side [expr {[$die dx] / double($dbu)}]

# outline: square, on the placement grid, sized from the synthesised area
set stat [open $report_dir/synth_stat.txt]
if {![regexp {Chip area for module '\\vtx_tile': ([0-9.]+)} [read $stat] -> synth_area]} {
  error "no chip area in $report_dir/synth_stat.txt"
}
close $stat
set core_side [expr {floor(sqrt($synth_area * $area_growth / $utilization) / $row_height) * $row_height}]
set expected [expr {$core_side + 2 * $row_height}]
check outline_square [expr {[$die dx] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] "die [$die dx] x [$die dy]"
check outline_grid [expr {[$die dx] % round($row_height * $dbu) == 0}] "side $side um is not a multiple of $row_height"
check outline_size [expr {abs($side - $expected) < 0.0015}] "side $side um, expected $expected from $synth_area um2"

# utilization: placed cells and taps may not exceed the routed target yet
set cell_area 0
set unplaced 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set placed_utilization [expr {$cell_area / $core_area}]
check utilization [expr {$placed_utilization <= $utilization}] "cells fill [format %.1f [expr {100 * $placed_utilization}]]% of the core"
puts "     utilization [format %.1f [expr {100 * $placed_utilization}]]% of the core, tile $side um"
check all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
check no_macros [expr {$blocks == 0}] "$blocks block instances in a tile without macros"

# routing layers and bands
check top_layer [expr {$top_signal_layer eq "M6" && $bottom_signal_layer eq "M2"}] "signals on $bottom_signal_layer to $top_signal_layer"
set m6 [$tech findLayer M6]
set band_height 0
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
    set band_height [expr {$band_height + [$box getDY]}]
    if {[$box xMin] > 0 || [$box xMax] < [$die xMax]} {
      check band_width 0 "band [$box yMin] to [$box yMax] does not span the tile"
    }
  }
}
set share [expr {$band_height / double([$die dy])}]
check band_share [expr {[llength $bands] == $band_sections && abs($share - $band_share) < 0.01}] \
  "[llength $bands] M6 bands hold [format %.3f $share] of the height"

# Nothing of the tile's own may lie in a band on M6 or above it.
set intrusions 0
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > 6} {
        incr high
      }
      if {$layer ne $m6} continue
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          incr intrusions
        }
      }
    }
  }
}
check bands_free [expr {$intrusions == 0}] "$intrusions supply shapes on M6 inside a band"
check no_layer_above_m6 [expr {$high == 0}] "$high supply shapes above M6"

# pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc edge_of {box} {
  global die
  lassign $box layer x1 y1 x2 y2
  if {$y1 == [$die yMin]} { return south }
  if {$y2 == [$die yMax]} { return north }
  if {$x1 == [$die xMin]} { return west }
  if {$x2 == [$die xMax]} { return east }
  return inside
}
set misplaced {}
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq {}} {
    lappend misplaced "$name has no single pin"
    continue
  }
  set edge [edge_of $box]
  if {[regexp {^(bus|chain)_(.*)_in(\[\d+\])?$} $name -> kind field bit]} {
    set partner [pin_box ${kind}_${field}_out$bit]
    set want [expr {$kind eq "bus" ? "south" : "north"}]
    set other [expr {$kind eq "bus" ? "north" : "south"}]
    if {$partner eq {}} {
      lappend misplaced "$name has no output pin"
    } elseif {$edge ne $want || [edge_of $partner] ne $other} {
      lappend misplaced "$name on $edge, its output on [edge_of $partner]"
    } elseif {[lindex $box 1] != [lindex $partner 1] || [lindex $box 3] != [lindex $partner 3]} {
      lappend misplaced "$name and its output differ in x"
    } else {
      incr pairs
    }
  } elseif {[regexp {^(bus|chain)_} $name]} {
    # outputs are judged with their inputs
  } elseif {$name eq "clk"} {
    lassign $box layer x1 y1 x2 y2
    set centre [expr {[$die xMax] / 2.0}]
    if {$layer ne $clock_pin_layer || abs(($x1 + $x2) / 2.0 - $centre) > $dbu || abs(($y1 + $y2) / 2.0 - $centre) > $dbu} {
      lappend misplaced "clk at $box, not on $clock_pin_layer at the centre"
    }
  } elseif {[regexp {^(tile_id|scan_in|scan_out|scan_en|test_mode)} $name]} {
    if {$edge ne "west"} {
      lappend misplaced "$name on $edge"
    }
  } else {
    lappend misplaced "$name has no rule"
  }
}
check pin_sides [expr {[llength $misplaced] == 0 && $pairs > 0}] [join [lrange $misplaced 0 5] "; "]
puts "     $pairs hop inputs share x with their outputs"

# scan: every flop is a scan flop on exactly one of the chains, each within the limit
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain
  }
}
check scan_flops [expr {$plain == 0 && [dict size $flops] > 0}] "$plain flops without scan"
# Sinks of a net through buffers and inverters, which port buffering and repair put into the chains.
proc sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set chain_faults {}
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set out [$block findBTerm "scan_out\[$k\]"]
  set length 0
  set last ""
  set reached 0
  while {$net ne "NULL"} {
    set next ""
    foreach sink [sinks $net] {
      if {$sink eq $out} {
        set reached 1
      } elseif {[string match *dbITerm $sink] && [[$sink getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          lappend chain_faults "chain $k forks at [$net getName]"
        }
        set next [$sink getInst]
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend chain_faults "$name met twice"
      break
    }
    dict set flops $name 1
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    lappend chain_faults "chain $k does not reach scan_out\[$k\]"
  }
  if {[string match {*reset_sync*first*} $last]} {
    lappend chain_faults "chain $k ends on $last"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] "[join [lrange $chain_faults 0 3] {; }]; $unchained flops off every chain"
check scan_chain_length [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_chain_max && [tcl::mathfunc::min {*}$lengths] > 0}] "lengths $lengths"
puts "     chains of $lengths flops"

# supplies: every cell's supply pins on the grid's nets, and each net in one piece
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr open_supply
      }
    }
  }
}
check supply_pins [expr {$open_supply == 0}] "$open_supply supply pins off VDD and VSS"
# Cells are off the rows until detailed placement, so the grid is judged on its own shapes.
foreach net {VDD VSS} {
  check grid_$net [expr {![catch {check_power_grid -net $net -floorplanning} message]}] $message
}

puts "tile targets: $checks checked, $failures failed"
if {$failures} {
  exit 1
}
