# vtx_top ECO on the router's last markers
source flow/top/setup.tcl
source flow/top/eco_steps.tcl

reroute_session 6_2_markers

read_db $build_dir/6_1_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers of the ECO's route
set markers {}
set nets {}
set handle [open $report_dir/6_1_eco_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $nets [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}] $layer]
  }
}
close $handle
puts "markers: [llength $markers]"

# The markers seen so far lie between a signal wire and the M2-to-M7 via stack of a grid strap, where the
# router reached a flop's pin only beside the stack. Such a cell moves 0.54 um away from the marker.
set shift [expr {round(0.54 * $dbu)}]
set reach [expr {round(0.5 * $dbu)}]
set moved [dict create]
foreach marker $markers {
  lassign $marker nets x y layer
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"
          || $x < [$box xMin] - $reach || $x > [$box xMax] + $reach
          || $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
        continue
      }
      dict set moved [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 < $x ? -$shift : $shift}]
    }
  }
}

if {[dict size $moved] > 0} {
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  dict for {name dx} $moved {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
    puts "eco: $name [[$inst getMaster] getName] moved by [expr {double($dx) / $dbu}] um"
  }

  # the moved cells to their nearest legal sites
  legalize_only [dict keys $moved]

  # Only the nets of the moved cells and the markers' nets are routed again. The full reroute that stood
  # here left 6, then 4, then 2 markers over 31 iterations in place of the one it was given (the top on the
  # flow of commit 80a8200), since every net took another path.
  set names {}
  dict for {name dx} $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
  }
  foreach marker $markers {
    foreach name [lindex $marker 0] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $names} {
        lappend names $name
      }
    }
  }
  puts "eco: nets rerouted: $names"
  set freed [reroute_partial 6_2_markers flow/top/eco_markers.tcl $names]
  if {[llength $freed] > 0} {
    puts "eco: nets rerouted after DRT-1231, in a new session: $freed"
  }
} else {
  write_db $build_dir/6_2_markers.odb
}
