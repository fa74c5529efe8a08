# Tile array, channel widths and straight tile-to-tile nets of the routed top. Reads OWN_DB and OWN_REPORT.

set check_name "alignment"
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "database $database"

# tile array
set tiles {}
set r0_tiles 0
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtx_tile"} {
    continue
  }
  lappend tiles $inst
  if {[$inst getOrient] eq "R0"} {
    incr r0_tiles
  }
  set box [$inst getBBox]
  dict set places "[$box xMin] [$box yMin]" [$inst getName]
}
judge [expr {[llength $tiles] == 16}] tiles [llength $tiles] 16
if {[llength $tiles] == 0} {
  finish
}
judge [expr {$r0_tiles == [llength $tiles]}] tiles_in_r0 $r0_tiles [llength $tiles]

set columns [lsort -integer -unique [lmap place [dict keys $places] {lindex $place 0}]]
set rows [lsort -integer -unique [lmap place [dict keys $places] {lindex $place 1}]]
set array_full [expr {[llength $columns] == 4 && [llength $rows] == 4 && [dict size $places] == 16}]
judge $array_full tile_array [llength $columns]x[llength $rows] 4x4

# channels
# Every tile has the same outline, so a gap is the step between neighbouring origins less the tile's size.
# A gap of zero or less is an overlap and fails with the rest.
set box [[lindex $tiles 0] getBBox]
set tile_width [$box getDX]
set tile_height [$box getDY]
set channel_max 10.0
foreach {name origins size} [list channel_x $columns $tile_width channel_y $rows $tile_height] {
  set gaps {}
  foreach low [lrange $origins 0 end-1] high [lrange $origins 1 end] {
    lappend gaps [expr {double($high - $low - $size) / $dbu}]
  }
  if {[llength $gaps] == 0} {
    judge 0 $name none [format %.3f $channel_max]
    continue
  }
  note "$name gaps [lmap gap $gaps {format %.3f $gap}] um"
  set worst [tcl::mathfunc::max {*}$gaps]
  if {[tcl::mathfunc::min {*}$gaps] <= 0} {
    set worst [tcl::mathfunc::min {*}$gaps]
  }
  judge [expr {$worst > 0 && $worst <= $channel_max}] $name [format %.3f $worst] [format %.3f $channel_max]
}

# tile-to-tile nets
# A tile-to-tile net joins an output of one tile to an input of another. It must have exactly those two
# pins, join vertical neighbours, have its pin centres at one x and carry a routed wire no longer than the
# channel plus 2 um. Nets that only feed tiles from the top or only leave a tile are not judged.
set tile_nets 0
set unrouted 0
set irregular 0
set worst_offset 0.0
set worst_excess {}
set failures {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set outputs {}
  set inputs {}
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "vtx_tile"} {
      incr others
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } else {
      incr others
    }
  }
  if {[llength $outputs] == 0 || [llength $inputs] == 0} {
    continue
  }
  incr tile_nets
  set reasons {}

  if {[llength $outputs] != 1 || [llength $inputs] != 1 || $others != 0} {
    lappend reasons "[llength $outputs] tile outputs, [llength $inputs] tile inputs, $others other pins"
  }
  set output [lindex $outputs 0]
  set input [lindex $inputs 0]
  set output_box [[$output getInst] getBBox]
  set input_box [[$input getInst] getBBox]
  if {[$output_box yMin] < [$input_box yMin]} {
    set gap [expr {[$input_box yMin] - [$output_box yMax]}]
  } else {
    set gap [expr {[$output_box yMin] - [$input_box yMax]}]
  }
  set channel [expr {double($gap) / $dbu}]
  set row_step [expr {abs([lsearch $rows [$output_box yMin]] - [lsearch $rows [$input_box yMin]])}]
  if {[$output_box xMin] != [$input_box xMin] || $row_step != 1} {
    lappend reasons "tiles [[$output getInst] getName] and [[$input getInst] getName] are not vertical neighbours"
  }
  if {[llength $reasons]} {
    incr irregular
  }

  set output_pin [$output getBBox]
  set input_pin [$input getBBox]
  set offset [expr {abs([$output_pin xMin] + [$output_pin xMax] - [$input_pin xMin] - [$input_pin xMax]) / 2.0 / $dbu}]
  set worst_offset [expr {max($worst_offset, $offset)}]
  if {$offset > 0.001} {
    lappend reasons [format "pin centres %.3f um apart in x" $offset]
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend reasons "no routed wire"
    incr unrouted
  } else {
    # The Tcl binding of dbWire getLength returns a bare pointer, so the length is summed from the path points.
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$paths getNextShape $shape]} {
        set point [$shape cget -point]
        set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    set length [expr {double($length) / $dbu}]
    set excess [expr {$length - $channel}]
    if {$worst_excess eq {} || $excess > $worst_excess} {
      set worst_excess $excess
    }
    if {$excess > 2.0} {
      lappend reasons [format "wire %.3f um across a %.3f um channel" $length $channel]
    }
  }
  if {[llength $reasons]} {
    lappend failures "[$net getName]: [join $reasons {, }]"
  }
}

note "tile-to-tile nets $tile_nets, failing [llength $failures]"
foreach failure [lrange $failures 0 19] {
  note "failing net $failure"
}
judge [expr {$tile_nets > 0}] tile_nets $tile_nets 1
if {$tile_nets == 0} {
  finish
}
judge [expr {$irregular == 0}] irregular_tile_nets $irregular 0
judge [expr {$worst_offset <= 0.001}] pin_offset [format %.3f $worst_offset] 0.001
judge [expr {$unrouted == 0}] unrouted_tile_nets $unrouted 0
if {$worst_excess eq {}} {
  judge 0 wire_excess none 2.000
} else {
  judge [expr {$worst_excess <= 2.0}] wire_excess [format %.3f $worst_excess] 2.000
}

finish
