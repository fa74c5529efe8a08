# vtx_top ECO 1 reroute of the repair

# Moves each given cell by one site and back, so that the incremental global route takes its nets as
# changed.
proc touch_cells {insts} {
  set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setLocation $x $y
  }
}

# The named nets lose their wires and take new guides, and the router runs in a new session on the
# database written here, the way reroute_partial routes again after DRT-1231. In the session of the edits,
# the repair's reroute left 104 nets without a wire, some of them with guides. A net that the global route
# leaves without a guide (both pins in one GCell) gets one over its pins on M1 to M3.
proc reroute_new_session {stage script names} {
  global build_dir threshold_flavours thread_count
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set gcell 570
  set tech [ord::get_db_tech]
  set guided 0
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] > 0} {
      continue
    }
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $gcell * $gcell}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $gcell * $gcell}]
    set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $gcell + 1) * $gcell}]
    set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $gcell + 1) * $gcell}]
    foreach layer {M1 M2 M3} {
      set db_layer [$tech findLayer $layer]
      odb::dbGuide_create $net $db_layer $db_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr guided
  }
  puts "reroute: $guided nets guided over their pins"

  set fill_masters {}
  foreach flavour $threshold_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement

  write_db $build_dir/${stage}_reroute.odb
  file delete $build_dir/$stage.odb
  flush stdout
  if {[catch {exec env ECO_REROUTE=1 openroad -exit -no_init -no_splash -threads $thread_count $script \
      >@ stdout 2>@ stderr} message]} {
    error "reroute: the routing session failed: $message"
  }
  if {![file exists $build_dir/$stage.odb]} {
    error "reroute: the routing session wrote no database"
  }
  file delete $build_dir/${stage}_reroute.odb
  return $guided
}
