# vtx_top ECO 1 steps shared by its stages

# Fill cells within the margin (um) of each given cell's place give way, so that the placer finds free
# sites there.
proc remove_fill_near {insts margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $insts {
      lassign [$other getLocation] x y
      if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin && [$box yMax] > $y - $margin
          && [$box yMin] < $y + $margin} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Every signal net with two or more pins must have a wire. The incremental global route gives no guide to
# a net that it did not see change, and the router then leaves such a net open without a marker.
proc check_routed_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "eco: [llength $open] nets have no wire: [lrange $open 0 19]"
  }
}
