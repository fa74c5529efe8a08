# vtx_top ECO procedures

# The placer legalizes the named cells alone, with every other placed cell locked.
proc legalize_only {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Every signal net loses its wires and keeps its guide, as in the tile's ECO, since a partial reroute can
# stop on a pin without an access point (DRT-1231) on a net that kept its wires.
proc reroute_and_fill {drc_report} {
  global threshold_flavours
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental

  set fill_masters {}
  foreach flavour $threshold_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement

  detailed_route -output_drc $drc_report -droute_end_iter 64
}
