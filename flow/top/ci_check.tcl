# CI check of the placed top in one mode: unconstrained endpoints, constraints that match nothing, macro
# placement and supply connections. Any finding, or a step that can't run, fails the check.
source flow/top/setup.tcl

set check_db $::env(TOP_CHECK_DB)
set check_sdc $::env(TOP_CHECK_SDC)
set check_report $::env(TOP_CHECK_REPORT)
set findings {}

read_db $check_db
read_top_libs
set_flow_rc

# constraints that match nothing
# Every object query of the SDC is wrapped, so an empty match is recorded rather than warned about.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $check_sdc
foreach query $unmatched {
  lappend findings "constraint matches nothing: $query"
}

# unconstrained endpoints
estimate_parasitics -placement
set setup_file $report_dir/ci_check_setup_[file rootname [file tail $check_sdc]].txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_file
set handle [open $setup_file]
set setup_lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $setup_lines {
  if {[string trim $line] ne ""} {
    lappend findings "check_setup: $line"
  }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set allowed {vtx_tile {R0} fakeram7_256x34 {R0 MY} fakeram7_64x28 {R0 MY}}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![dict exists $allowed $master_name]} {
    lappend findings "macro $name has an unknown master $master_name"
  } elseif {[$inst getOrient] ni [dict get $allowed $master_name]} {
    lappend findings "macro $name stands in [$inst getOrient], allowed [dict get $allowed $master_name]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend findings "macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend findings "macros $name and $other overlap"
    }
  }
}
if {[llength $macros] != 19} {
  lappend findings "found [llength $macros] macros, expected 16 tiles and 3 SRAMs"
}

# supplies
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected || [$net getSigType] ne $type} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# The placed cells are not legal yet, so the grid itself is checked here and the cells' supply pins above.
foreach net {VDD VSS} {
  set grid_file $report_dir/ci_check_grid_$net.rpt
  file delete $grid_file
  if {[catch {check_power_grid -net $net -floorplanning -error_file $grid_file} message]} {
    lappend findings "check_power_grid $net: $message"
  }
  if {[file exists $grid_file]} {
    set handle [open $grid_file]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$violations} {
      lappend findings "check_power_grid $net: $violations violations in $grid_file"
    }
  }
}

# verdict
set handle [open $check_report w]
puts $handle "database $check_db"
puts $handle "constraints $check_sdc"
puts $handle "macros [llength $macros], supply pins $supply_pins"
foreach finding $findings {
  puts $handle "FAIL $finding"
}
puts $handle [expr {[llength $findings] ? "CHECK FAIL: [llength $findings] findings" : "CHECK PASS"}]
close $handle
puts "ci check: [llength $findings] findings, report $check_report"
if {[llength $findings]} {
  exit 1
}
