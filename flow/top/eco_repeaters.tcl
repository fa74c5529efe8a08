# vtx_top repeaters for the slew misses left by the ECO's reroute
source flow/top/setup.tcl
source flow/top/steps.tcl
source flow/top/eco_steps.tcl

reroute_session 6_6_repeaters

read_db $build_dir/6_5_masters.odb
read_top_libs $slow_only
read_spef $build_dir/6_3_clock.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file $report_dir/6_6_repeaters.txt
# The ECO's full reroute (6_1_eco) put some channel nets on M2 and M3 with detours, up to 330.5 ps of slew
# at SS against 320 ps in top run 37, and the stages after it change only flavours. Every input within
# 40 ps of the limit, on the parasitics of 6_2_markers (the same wires as 6_5_masters), gets repeaters.
set target 280
set_max_transition $target [current_design]
report_check_types -max_slew -violators > $file.before
set handle [open $file.before]
set slew_report [read $handle]
close $handle
file delete $file.before
set handle [open $file w]
puts $handle "inputs at SS over $target ps before the repeaters:\n$slew_report"
close $handle

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# loads to mend, grouped by net
set late_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    error "slew miss at $name, which is not an instance input"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "slew miss at $name on [get_full_name $net], which has [llength $driver] drivers"
  }
  if {[[$block findNet [get_full_name $net]] isDoNotTouch]} {
    error "slew miss at $name on [get_full_name $net], a protected net"
  }
  dict lappend late_loads [get_full_name $net] $name
}
set misses [regexp -all {\(VIOLATED\)} $slew_report]
set parsed 0
dict for {net pins} $late_loads {
  incr parsed [llength $pins]
}
if {$parsed != $misses} {
  error "$misses slew misses reported, $parsed read"
}
puts "eco: $parsed inputs on [dict size $late_loads] nets over $target ps"

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# insert_buffer legalizes the new cell and stops with SIGFPE unless the placer has its rows, so the placer
# runs once here with every cell locked.
legalize_only {}

# The segments of a routed net, each {x0 y0 x1 y1} in database units; vias and pin shapes add no length.
proc wire_segments {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend segments [concat $previous $point]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    }
  }
  return $segments
}

# Points at the given fractions of the routed length from the wire's point nearest the driver to the one
# nearest the load, along the wire. Segments are joined where they meet, also where one ends inside another.
proc points_along_wire {net from to fractions} {
  set segments [wire_segments $net]
  if {[llength $segments] == 0} {
    error "[$net getName] has no routed wire"
  }
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set nodes "$x0 $y0" 1
    dict set nodes "$x1 $y1" 1
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on [list [list $x0 $y0]]
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {($x == $x0 && $x == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y == $y0 && $y == $y1 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend on [list $x $y]
      }
    }
    lappend on [list $x1 $y1]
    set on [lsort -unique -command [list compare_along $x0 $y0] $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [join [lindex $on [expr {$i - 1}]]]
      set b [join [lindex $on $i]]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  set start [nearest_node [dict keys $nodes] $from]
  set end [nearest_node [dict keys $nodes] $to]
  # shortest path on the wire's tree
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  while {[llength $open] > 0} {
    set open [lsort -command [list compare_distance $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $end]} {
    error "[$net getName]: the wire does not join its driver and its load"
  }
  set path [list $end]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set total [dict get $distance $end]
  set points {}
  foreach fraction $fractions {
    set wanted [expr {$fraction * $total}]
    for {set i 1} {$i < [llength $path]} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set at [dict get $distance $a]
      set next [dict get $distance $b]
      if {$next >= $wanted} {
        set share [expr {$next > $at ? ($wanted - $at) / double($next - $at) : 0.0}]
        lappend points [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
    }
  }
  return [list $total $points]
}

proc compare_along {x y a b} {
  set da [expr {abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y)}]
  set db [expr {abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc compare_distance {distance a b} {
  set da [dict get $distance $a]
  set db [dict get $distance $b]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc nearest_node {nodes point} {
  lassign $point x y
  set best {}
  foreach node $nodes {
    set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set nearest $node
    }
  }
  return $nearest
}

# Repeaters go at equal steps along the routed wire, at most $step_um of wire apart: in top run 37 these
# nets ran round a tile through a channel on M2 and M3, so a point halfway between the cells lay over a
# tile, and the placer put the repeater back beside one end.
set step_um 80
set new_cells {}
set touched {}
dict for {net pins} $late_loads {
  if {[llength $pins] != 1} {
    error "slew misses at $pins on $net: a net with several late loads is not handled here"
  }
  set db_net [$block findNet $net]
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set from [instance_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
  set to [instance_centre [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pins]]]]
  set length_um [expr {[lindex [points_along_wire $db_net $from $to {}] 0] / double($dbu)}]
  set count [expr {max(1, int(ceil($length_um / $step_um)) - 1)}]
  set fractions {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend fractions [expr {double($i) / ($count + 1)}]
  }
  set points [lindex [points_along_wire $db_net $from $to $fractions] 1]
  lappend touched $net
  # from the load back to the driver, each repeater driving the one after it
  set loads $pins
  foreach point [lreverse $points] {
    set location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
      -location $location -buffer_name eco_repeater -net_name eco_repeater_net]]
    lappend new_cells [$buffer getName]
    lappend touched [[[$buffer findITerm Y] getNet] getName]
    set loads [list [$buffer getName]/A]
    puts "eco: [$buffer getName] at $location on $net ([format %.1f $length_um] um of wire from\
      [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] to $pins)"
  }
}
legalize_only $new_cells

# The changed nets lose their wires and take new guides; every other net keeps its wires.
set freed [reroute_partial 6_6_repeaters flow/top/eco_repeaters.tcl $touched]

set handle [open $file a]
puts $handle "[llength $new_cells] repeaters: $new_cells"
puts $handle "nets rerouted: $touched"
if {[llength $freed] > 0} {
  puts $handle "nets rerouted after DRT-1231, in a new session: $freed"
}
close $handle
