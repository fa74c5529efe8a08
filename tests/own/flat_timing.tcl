# Flat static timing of vtx_top with all 16 tile copies, one corner and one mode a session (OpenSTA)

set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/vtx_tile/layout/final.v]
set tile_spef [setting FLAT_TILE_PARASITICS build/signoff/vtx_tile/parasitics]/$corner.spef
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/vtx_top/layout/final.v]
set top_parasitics [setting FLAT_TOP_PARASITICS build/signoff/vtx_top/parasitics]
set sdc_file [setting FLAT_SDC constraints/vtx_top.$mode.sdc]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
# The 100 ps across the array is split evenly between the spread of the tile clock pins and the spread
# inside one tile.
set pin_skew_limit [setting FLAT_PIN_SKEW_LIMIT 50]
set inside_skew_limit [setting FLAT_INSIDE_SKEW_LIMIT 50]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
set work [setting FLAT_WORK build/own_checks/flat_timing]
set tile_count 16
set name_tag ${corner}_$mode

# Verdicts collect here. Anything that can't be judged ends the session at once.
set failures 0
proc verdict {name figure limit passed} {
  if {$passed} {
    puts [format "PASS %s %.1f %s" $name $figure $limit]
  } else {
    puts [format "FAIL %s %.1f %s" $name $figure $limit]
    incr ::failures
  }
}
proc give_up {reason} {
  puts "flat timing: $reason"
  puts "OWN CHECK FAIL"
  exit 1
}
proc step {text} {
  puts "\n== $text ([clock format [clock seconds] -format %H:%M:%S])"
}

if {$corner ni {SS FF}} {
  give_up "FLAT_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  give_up "FLAT_MODE is $mode, not func or shift"
}
if {![string is double -strict $skew_limit] || ![string is integer -strict $unannotated_limit]} {
  give_up "FLAT_SKEW_LIMIT ($skew_limit) or FLAT_UNANNOTATED_LIMIT ($unannotated_limit) is not a number"
}
set top_spef ""
if {$top_parasitics ne "none"} {
  set top_spef $top_parasitics/$corner.spef
}
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc_file] {
  if {$file ne "" && ![file readable $file]} {
    give_up "$file not found"
  }
}
file mkdir $work

if {[catch {

step "flat timing, corner $corner, mode $mode"
puts "tile netlist  $tile_netlist"
puts "tile SPEF     $tile_spef"
puts "top netlist   $top_netlist"
puts "top SPEF      [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts "constraints   $sdc_file"
puts "figures in ps"

# Liberty
# OpenSTA passes no clock edge through an ICG whose enable or scan enable is held at 1, which leaves every
# gated register unclocked in shift mode. The ICG arcs' when conditions are dropped in a run-time copy.
source flow/common/platform.tcl
sta::suppress_msg 1212
set icg_condition {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$}
foreach file [corner_libs $corner] {
  if {[file extension $file] eq ".lib"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub -all -line $icg_condition $text {} text] > 0} {
      set file $work/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $file
}
foreach sram {fakeram7_256x34 fakeram7_64x28} {
  read_liberty $lib_dir/$sram.lib
}
set_cmd_units -time ps -capacitance fF

# netlists, the tile as a module
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design vtx_top]} {
  give_up "vtx_top did not link"
}
set tiles [get_cells -quiet -filter "ref_name == vtx_tile" *]
if {[llength $tiles] != $tile_count} {
  give_up "found [llength $tiles] instances of vtx_tile, not $tile_count"
}
set tile_names [lsort [lmap tile $tiles { get_full_name $tile }]]

# Black boxes are allowed only for physical cells (the top's tap cells), which connect to nothing.
set leaves 0
set boxes {}
set tile_cells {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    dict lappend boxes [[$instance cell] name] $instance
  }
  set parent [$instance parent]
  if {$parent ne [sta::top_instance]} {
    dict incr tile_cells [get_full_name $parent]
  }
}
set sizes [lsort -unique [lmap tile $tile_names { expr {[dict exists $tile_cells $tile] ? [dict get $tile_cells $tile] : 0} }]]
if {[llength $sizes] != 1 || $sizes == 0 || [dict size $tile_cells] != $tile_count} {
  give_up "the tile copies don't hold the same cells: $sizes"
}
dict for {cell instances} $boxes {
  foreach instance $instances {
    if {[llength [get_pins -quiet -of_objects $instance]] > 0} {
      give_up "[get_full_name $instance] ($cell) has no Liberty view but is connected"
    }
  }
  puts "black box $cell, [llength $instances] instances, unconnected"
}
puts "$leaves leaf instances, $tile_count tiles of $sizes cells each"

# parasitics
# OpenSTA joins a tile's port nets to the top net only when the top's SPEF is read first, so the top comes
# first and is never read again.
step "parasitics"
set started [clock seconds]
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "the top has no parasitics: its nets are timed with pin loads alone"
}
foreach tile $tile_names {
  read_spef -path $tile $tile_spef
}
puts "SPEF read in [expr {[clock seconds] - $started}] s"

# annotation
# A driver without loads (the tree's dummy loads, unread input ports) needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  give_up "cannot read report_parasitic_annotation"
}
set partial_at [string first "partially unannotated" $annotation]
set bare {}
foreach line [split [string range $annotation 0 $partial_at] \n] {
  if {[regexp {^ (\S.*)$} $line -> name]} {
    lappend bare $name
  }
}
set partial {}
foreach line [split [string range $annotation $partial_at end] \n] {
  if {[regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  }
}
set counts {tile_bare 0 top_bare 0 tile_partial 0 top_partial 0 unloaded 0}
set examples {}
foreach {kind names} [list bare $bare partial $partial] {
  foreach name $names {
    set pin [get_pins -quiet $name]
    set level top
    if {$pin ne ""} {
      if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        dict incr counts unloaded
        continue
      }
      if {[[$pin instance] parent] ne [sta::top_instance]} {
        set level tile
      }
    } elseif {[get_ports -quiet $name] eq ""} {
      give_up "report_parasitic_annotation names $name, which is no pin or port"
    } else {
      # an input port that nothing reads, such as the ignored address bits
      set net [get_nets -quiet $name]
      if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} {
        dict incr counts unloaded
        continue
      }
    }
    dict incr counts ${level}_$kind
    dict lappend examples ${level}_$kind $name
  }
}
puts "unannotated drivers: [dict get $counts tile_bare] in the tiles, [dict get $counts top_bare] in the top,\
  [dict get $counts unloaded] without loads"
puts "partially annotated drivers: [dict get $counts tile_partial] in the tiles, [dict get $counts top_partial] in the top"
# Without the top's SPEF, every net across a tile's edge is annotated only on the tile's side.
set judged tile_bare
if {$top_spef ne ""} {
  lappend judged tile_partial top_bare top_partial
}
foreach kind $judged {
  if {[dict get $counts $kind] > $unannotated_limit} {
    puts "first of them: [join [lrange [dict get $examples $kind] 0 4] {, }]"
    give_up "[dict get $counts $kind] drivers ($kind) lack parasitics, more than $unannotated_limit: the SPEF does not match"
  }
}

# constraints
# Port budgets count from the top's own registers, as in the top's sign-off, where the tiles and SRAMs are
# macros. Here the helper would count every tile register and the SRAMs' clock pins as well, so its list
# of registers is narrowed each time the SDC sources it.
step "constraints"
proc own_register {pin} {
  set instance [$pin instance]
  expr {[$instance parent] eq [sta::top_instance] && ![string match fakeram7_* [[$instance cell] name]]}
}
proc narrow_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} {
    return
  }
  if {[info commands ::clock_arrival::latencies] eq ""} {
    give_up "the SDC helper has no ::clock_arrival::latencies to narrow"
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {[::own_register $pin]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave narrow_registers
set ::clock_tree_built 1
source $sdc_file
trace remove execution source leave narrow_registers
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {![own_register $::clock_arrival::chosen($key)]} {
      give_up "the port budgets of $clock count from $label, which is no register of the top"
    }
    puts "port budgets of $clock count from $label"
  }
}

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set unchecked [sta::redirect_string_end]
set open_count 0
foreach line [split $unchecked \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]
      || [regexp {There (?:are|is) (\d+) unclocked register} $line -> count]} {
    incr open_count $count
  } elseif {[regexp {^Warning} $line]} {
    puts "note: $line"
  }
}
if {$open_count > 0} {
  puts [join [lrange [split $unchecked \n] 0 20] \n]
  give_up "$open_count endpoints or register clock pins are unconstrained"
}
puts "every endpoint is constrained"

# setup and hold
step "setup and hold"
set started [clock seconds]
foreach {side word} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {abs($worst) > 1e9} {
    give_up "no $word check was timed"
  }
  puts [format "%s: worst slack %.1f, total negative slack %.1f" $word $worst $total]
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts [format "  %8s  %-70s %s" slack endpoint startpoint]
  foreach end [lrange $ends 0 9] {
    puts [format "  %8.1f  %-70s %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]]]
  }
  set figure($word) $worst
  set worst_end($word) [[lindex $ends 0] pin]
}
puts "timed in [expr {[clock seconds] - $started}] s"

# slack by level of the endpoint
set endpoints [sta::endpoints]
foreach {side word} {max setup min hold} {
  set worst {tile {} top {}}
  set below {tile 0 top 0}
  foreach pin $endpoints {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set level top
    if {![$pin is_top_level_port] && [[$pin instance] parent] ne [sta::top_instance]} {
      set level tile
    }
    if {$slack < 0} {
      dict incr below $level
    }
    if {[dict get $worst $level] eq "" || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $pin]
    }
  }
  foreach {level place} {tile tiles top top} {
    if {[dict get $worst $level] eq ""} {
      puts "$word in the $place: no endpoint"
      continue
    }
    lassign [dict get $worst $level] slack pin
    puts [format "%s in the %s: worst slack %.1f at %s, %d endpoints below 0" $word $place $slack \
      [get_full_name $pin] [dict get $below $level]]
  }
}

step "worst hold path"
report_checks -path_delay min -to $worst_end(hold) -format full_clock_expanded -fields {slew cap input_pin fanout} \
  -digits 1

# SRAM paths
# The SRAMs have a typical view only, with 10% derates from the SDC, so their figures are estimates.
step "SRAM paths (typical view only, estimates)"
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_inputs [lmap pin $sram_inputs { if {[get_name $pin] eq "clk"} continue; set pin }]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
foreach {side word} {max setup min hold} {
  foreach {direction option pins} [list to -to $sram_inputs from -through $sram_outputs] {
    set ends [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      give_up "no $word path $direction the SRAMs"
    }
    set end [lindex $ends 0]
    puts [format "%s %s the SRAMs: worst slack %.1f at %s" $word $direction [expr {[$end slack] * 1e12}] \
      [get_full_name [$end pin]]]
  }
}

# worst hold hop between neighbours
# The bus runs north from tile (i,j) to tile (i+1,j) and the chain south, each through one register a
# tile, so each hop is timed into the inputs of the receiving tile.
step "worst hold hop between neighbouring tiles"
set tile_at {}
foreach tile $tiles {
  if {![regexp {g_column\[(\d)\]\.g_row\[(\d)\]} [get_full_name $tile] -> column row]} {
    give_up "[get_full_name $tile] has no row and column in its name"
  }
  dict set tile_at $row $column $tile
}
puts [format "%-6s %-12s %9s %9s %9s  %s" hop tiles slack launch capture "startpoint to endpoint"]
foreach column {0 1 2 3} {
  for {set row 0} {$row < 3} {incr row} {
    foreach {hop from to prefix} [list bus $row [expr {$row + 1}] bus_ chain [expr {$row + 1}] $row chain_] {
      set receiver [dict get $tile_at $to $column]
      set pins [lmap pin [get_pins -of_objects $receiver -filter "direction == input"] {
        expr {[string match ${prefix}* [get_name $pin]] ? $pin : [continue]}
      }]
      set ends [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
      if {[llength $pins] == 0 || [llength $ends] == 0} {
        give_up "no hold path into the $hop inputs of [get_full_name $receiver]"
      }
      # The launching and capturing clock pins are read off the expanded path report. A new report frees
      # the path ends found before, so the slack is taken first.
      set slack [expr {[[lindex $ends 0] slack] * 1e12}]
      sta::redirect_string_begin
      report_checks -path_delay min -through $pins -format full_clock_expanded -digits 1
      set text [sta::redirect_string_end]
      set clock_pins [regexp -all -inline -line {([-0-9.]+)\s+[\^v]\s+(\S+/CLK) \(} $text]
      if {[llength $clock_pins] < 6} {
        give_up "no launching and capturing clock pin in the $hop path into [get_full_name $receiver]"
      }
      puts [format "%-6s %-12s %9.1f %9.1f %9.1f  %s to %s" $hop "($from,$column)>($to,$column)" \
        $slack [lindex $clock_pins 1] [lindex $clock_pins end-1] \
        [lindex $clock_pins 2] [lindex $clock_pins end]]
    }
  }
}

# skew across the array
# A register's arrival is that of its clock's active edge, midway between the early and late arrival,
# which takes the derates out.
if {$mode eq "func"} {
  step "clock skew over the tile registers"
  set active {}
  foreach cell [get_lib_cells */*] {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q"} {
        dict set active [get_name $cell] [[lindex [$arcs timing_arcs] 0] from_edge_name]
      }
    }
  }
  set earliest {}
  set latest {}
  set registers 0
  set arrivals [dict create {*}[join [lmap tile $tile_names { list $tile {} }]]]
  foreach pin [all_registers -clock_pins] {
    set tile [get_full_name [[$pin instance] parent]]
    if {![dict exists $arrivals $tile]} {
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    if {![dict exists $active $cell]} {
      give_up "[get_full_name $pin] is on $cell, which has no clock-to-output arc"
    }
    set edge [dict get $active $cell]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      give_up "[get_full_name $pin] has no clock arrival"
    }
    set arrival [expr {($early + $late) / 2}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    dict lappend arrivals $tile $arrival
    incr registers
  }
  if {$registers == 0} {
    give_up "no register found in the tiles"
  }
  set sizes [lsort -unique [lmap tile $tile_names { llength [dict get $arrivals $tile] }]]
  if {[llength $sizes] != 1} {
    give_up "the tiles hold different numbers of registers: $sizes"
  }
  puts [format "%-36s %9s %9s %9s %9s" tile registers earliest latest spread]
  foreach tile $tile_names {
    set times [lsort -real [dict get $arrivals $tile]]
    puts [format "%-36s %9d %9.1f %9.1f %9.1f" $tile [llength $times] [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "earliest %.1f at %s" {*}$earliest]
  puts [format "latest   %.1f at %s" {*}$latest]
  puts [format "skew over %d tile registers %.1f" $registers $skew]

  # the two parts: tile clock pins, and the worst tile inside
  # The tiles are copies of one block, so the spread of their mean register arrivals is the spread of their
  # clock pins, without timing a hierarchical pin.
  set means {}
  set inside_skew 0.0
  foreach tile $tile_names {
    set times [lsort -real [dict get $arrivals $tile]]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set inside_skew [expr {max($inside_skew, [lindex $times end] - [lindex $times 0])}]
  }
  set pin_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  puts [format "tile clock pins (mean register arrival) %.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] $pin_skew]
  puts [format "worst spread inside a tile %.1f" $inside_skew]
}

step "verdict"
verdict flat_setup_$name_tag $figure(setup) 0 [expr {$figure(setup) >= 0}]
verdict flat_hold_$name_tag $figure(hold) 0 [expr {$figure(hold) >= 0}]
if {$mode eq "func"} {
  verdict array_skew_$corner $skew $skew_limit [expr {$skew <= $skew_limit}]
  verdict tile_pin_skew_$corner $pin_skew $pin_skew_limit [expr {$pin_skew <= $pin_skew_limit}]
  verdict tile_inside_skew_$corner $inside_skew $inside_skew_limit [expr {$inside_skew <= $inside_skew_limit}]
}

} message]} {
  puts "flat timing: $message"
  puts $::errorInfo
  puts "OWN CHECK FAIL"
  exit 1
}

if {$top_spef eq ""} {
  puts "flat timing: the top has no parasitics (FLAT_TOP_PARASITICS=none), so this run can't pass"
  puts "OWN CHECK FAIL"
  exit 1
}
if {$failures > 0} {
  puts "OWN CHECK FAIL"
  exit 1
}
puts "OWN CHECK PASS"
