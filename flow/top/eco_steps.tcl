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

# A partial reroute: the named nets lose their wires and take new guides, every other net keeps its wires,
# and the database is written as the stage's own. The route can stop on DRT-1231, a pin without an access
# point, on a net that kept its wires: in the clean build at commit 5382247, 6_6_repeaters stopped so on a
# scan enable net of 16 pins, 30 um from the nearest new repeater. Such a net then loses its wires too (its
# guide stays), and the route runs again in a new session (the stage's script with ECO_REROUTE set, see
# reroute_session) from a database written here. A second detailed_route in the same session, after the
# first had stopped, left 60 violations (47 shorts) in that build. The pins are read from the stage's log,
# where the router names them. Returns the nets that lost their wires after DRT-1231.
proc reroute_partial {stage script names} {
  global build_dir report_dir thread_count
  set block [ord::get_db_block]
  set drc_report $report_dir/${stage}_drc.rpt
  set log_file $build_dir/logs/$stage.log
  if {![catch {reroute_and_fill $drc_report $names} message]} {
    write_db $build_dir/$stage.odb
    return {}
  }
  set freed {}
  set attempt 0
  while {1} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    flush stdout
    if {![file exists $log_file]} {
      error "reroute: no log $log_file to read the pins without an access point from"
    }
    set handle [open $log_file]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set pins [lsort -unique $pins]
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "reroute: DRT-1231 on $pin, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getName] ni $freed && [$net getName] ni $names} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "reroute: DRT-1231 again with no new net to route (pins: $pins)"
    }
    incr attempt
    if {$attempt > 4} {
      error "reroute: DRT-1231 after $attempt routes (pins: $pins)"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend freed [$net getName]
      puts "reroute: DRT-1231 on a pin of [$net getName], which loses its wires and keeps its guide"
    }
    write_db $build_dir/${stage}_reroute.odb
    file delete $build_dir/$stage.odb
    flush stdout
    if {[catch {exec env ECO_REROUTE=1 openroad -exit -no_init -no_splash -threads $thread_count $script \
        >@ stdout 2>@ stderr} message options]} {
      if {[lindex [dict get $options -errorcode] end] != 3} {
        error "reroute: the routing session failed: $message"
      }
      set message DRT-1231
      continue
    }
    if {![file exists $build_dir/$stage.odb]} {
      error "reroute: the routing session wrote no database"
    }
    file delete $build_dir/${stage}_reroute.odb
    return $freed
  }
}

# The new session of reroute_partial, at the head of the stage's script: it routes the database written
# there and exits, with 3 on DRT-1231 again.
proc reroute_session {stage} {
  global build_dir report_dir
  if {![info exists ::env(ECO_REROUTE)]} {
    return
  }
  read_db $build_dir/${stage}_reroute.odb
  if {[catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64} message]} {
    puts "reroute session: $message"
    exit [expr {[string match *DRT-1231* $message] ? 3 : 1}]
  }
  write_db $build_dir/$stage.odb
  exit 0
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
