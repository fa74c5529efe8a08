# Tile abstract for the top, written from the tile's own database until the tile flow writes its views.
# Every layer that the tile occupies is closed over the whole outline, so the top's signals stay on M7,
# except for the free M6 bands, which the tile leaves to the top.
read_db $::env(TILE_DB)
set abstract build/vtx_top/tile/vtx_tile.lef
set exact build/vtx_top/tile/vtx_tile_exact.lef
write_abstract_lef -bloat_occupied_layers $abstract
write_abstract_lef $exact

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

# M6 shapes of the tile from the exact abstract, obstructions and pins alike, the clk pin aside
set handle [open $exact]
set lines [split [read $handle] "\n"]
close $handle
set section ""
set layer ""
set spans {}
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> section] || [regexp {^\s*(OBS)} $line -> section]} {
    continue
  }
  if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {$layer eq "M6" && $section ne "clk" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> a b c d]} {
    lappend spans [list $b $d]
  }
}

# Occupied y spans, merged and widened by 0.1 um, are closed across the whole width. The gaps between them
# are the free bands.
set closed {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span b d
  set b [expr {max(0.0, $b - 0.1)}]
  set d [expr {min($height, $d + 0.1)}]
  if {[llength $closed] && $b <= [lindex $closed end 1]} {
    lset closed end 1 [expr {max([lindex $closed end 1], $d)}]
  } else {
    lappend closed [list $b $d]
  }
}

# The top reaches the clk pin along its band, so the pin must lie in one.
set pin_box [[$block findBTerm clk] getBBox]
set pin_y0 [expr {double([$pin_box yMin]) / $dbu}]
set pin_y1 [expr {double([$pin_box yMax]) / $dbu}]
foreach span $closed {
  if {[lindex $span 0] < $pin_y1 && [lindex $span 1] > $pin_y0} {
    error "the clk pin lies in no free M6 band"
  }
}

set handle [open $abstract]
set text [read $handle]
close $handle
set full [format "    LAYER M6 ;\n     RECT  0 0 %s %s ;\n" [format %g $width] [format %g $height]]
if {[string first $full $text] < 0} {
  error "no closed M6 layer in $abstract"
}
set banded "    LAYER M6 ;\n"
foreach span $closed {
  append banded [format "     RECT  0.000 %.3f %.3f %.3f ;\n" [lindex $span 0] $width [lindex $span 1]]
}
set handle [open $abstract w]
puts -nonewline $handle [string map [list $full $banded] $text]
close $handle
puts "tile abstract: [llength $closed] closed M6 spans"
