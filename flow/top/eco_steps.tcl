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
# stop on a pin without an access point (DRT-1231) on a net that kept its wires. Given a list of net names,
# only those lose their wires.
proc reroute_and_fill {drc_report {names ""}} {
  global threshold_flavours
  set block [ord::get_db_block]
  set nets [expr {$names eq "" ? [$block getNets] : [lmap name $names {$block findNet $name}]}]
  foreach net $nets {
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

# Takes a buffer out of a clock branch: its loads move to its input net.
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set protected [$input isDoNotTouch]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm $loads {
    set load [$iterm getInst]
    set load_protected [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $load_protected
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch $protected
}
