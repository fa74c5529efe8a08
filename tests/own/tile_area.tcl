# Hold-buffer area, SLVT share and utilization of the routed tile. Reads OWN_DB and OWN_REPORT.

set check_name "tile area"
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by LEF class
# Cells are the instances of class CORE. Fill and decap (CORE SPACER) and taps (CORE WELLTAP) are left
# out. Any other class, or a fill, decap or tap name in class CORE, is unparsed and fails.
# Hold repair names each buffer hold<n> and marks it with source type TIMING, which the other repair and
# tree buffers share, so a hold buffer must carry both.
set cells 0
set cell_area 0.0
set tap_area 0.0
set slvt 0
set holds 0
set hold_area 0.0
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    CORE {}
    default {
      lappend unparsed "[$inst getName] ($master_name, class [$master getType])"
      continue
    }
  }
  if {[regexp {^(DECAP|FILL|TAP)} $master_name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    lappend unparsed "[$inst getName] ($master_name)"
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$flavour eq "SL"} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {[$inst getSourceType] ne "TIMING"} {
      lappend unparsed "[$inst getName] ($master_name, named as a hold buffer, source [$inst getSourceType])"
      continue
    }
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}

note "database $database"
note [format "cells %d, %.1f um2, taps %.1f um2" $cells $cell_area $tap_area]
note [format "hold buffers %d, %.1f um2" $holds $hold_area]
note [format "SLVT cells %d" $slvt]
foreach item [lrange $unparsed 0 19] {
  note "unparsed $item"
}
judge [expr {[llength $unparsed] == 0}] unparsed_cells [llength $unparsed] 0
if {$cells == 0} {
  judge 0 cells 0 1
  finish
}

# hold buffers, under 8% of the cell area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_share < 8.0}] hold_buffer_area [format %.2f%% $hold_share] 8.00%

# SLVT instances, at most 28% of the cells
set slvt_share [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_share <= 28.0}] slvt_share [format %.2f%% $slvt_share] 28.00%

# routed cells over the core, 57% within half a point either way
# Taps, fill and decap are left out, as in the outline's derivation from the routed cell area.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note [format "core %.1f um2" $core_area]
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {abs($utilization - 57.0) <= 0.5}] utilization [format %.2f%% $utilization] "56.50% to 57.50%"

finish
