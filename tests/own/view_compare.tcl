# Port slacks through Liberty views and flat or routed, and their comparison (OpenSTA)
set root [file normalize [file join [file dirname [info script]] ../..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set session [setting VIEW_SESSION view]
set corner [setting VIEW_CORNER SS]
set mode func
set work [setting VIEW_WORK build/scratch_view_compare]
set level [setting VIEW_LEVEL tile]
set tile_count [expr {$level eq "top" ? 1 : 16}]
set name_tag [expr {$level eq "top" ? "top_${corner}_$mode" : "${corner}_$mode"}]

proc give_up {reason} {
  puts "view compare: $reason"
  puts "OWN CHECK FAIL"
  exit 1
}
proc step {text} {
  puts "\n== $text ([clock format [clock seconds] -format %H:%M:%S])"
}
proc table_file {session} {
  return $::work/${session}_$::name_tag.tsv
}

if {$session ni {view flat compare}} {
  give_up "VIEW_SESSION is $session, not view, flat or compare"
}
if {$corner ni {SS FF}} {
  give_up "VIEW_CORNER is $corner, not SS or FF"
}
if {$level ni {tile top}} {
  give_up "VIEW_LEVEL is $level, not tile or top"
}

# ---------------------------------------------------------------------------------------------------------
# comparison of the two tables of a corner

if {$session eq "compare"} {
  set limit [setting VIEW_DIFF_LIMIT 10]
  if {![string is double -strict $limit] || $limit < 0} {
    give_up "VIEW_DIFF_LIMIT ($limit) is not a number of ps"
  }

  # Every line is checked, and a table without its closing row count is taken as cut short.
  foreach side {view flat} {
    set file [table_file $side]
    if {![file readable $file]} {
      give_up "$file not found"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne "# $side $name_tag"} {
      give_up "$file does not begin with \"# $side $name_tag\""
    }
    if {[lindex $lines 1] ne "tile\tgroup\tsetup\thold"} {
      give_up "$file has no column heading"
    }
    if {![regexp {^# rows (\d+)$} [lindex $lines end] -> count]} {
      give_up "$file has no closing row count, so it was cut short"
    }
    set rows($side) {}
    set budgets($side) {}
    foreach line [lrange $lines 2 end-1] {
      if {[regexp {^# budget (\S+) (.+)$} $line -> clock label]} {
        dict set budgets($side) $clock $label
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 4} {
        give_up "$file: cannot read \"$line\""
      }
      lassign $fields tile group setup hold
      foreach value [list $setup $hold] {
        if {$value ne "none" && ![regexp {^-?\d+\.\d+$} $value]} {
          give_up "$file: \"$value\" is no slack, in \"$line\""
        }
      }
      if {[dict exists $rows($side) $tile $group]} {
        give_up "$file holds $tile $group twice"
      }
      dict set rows($side) $tile $group [list $setup $hold]
    }
    set found [tcl::mathop::+ 0 {*}[lmap tile [dict keys $rows($side)] { dict size [dict get $rows($side) $tile] }]]
    if {$found != $count} {
      give_up "$file holds $found rows, not the $count it ends with"
    }
    if {[dict size $rows($side)] != $tile_count} {
      give_up "$file holds [dict size $rows($side)] tiles, not $tile_count"
    }
  }
  foreach {one other} {view flat flat view} {
    dict for {tile groups} $rows($one) {
      foreach group [dict keys $groups] {
        if {![dict exists $rows($other) $tile $group]} {
          give_up "[table_file $other] has no row for $tile $group"
        }
      }
    }
  }
  dict for {clock label} $budgets(view) {
    if {![dict exists $budgets(flat) $clock] || [dict get $budgets(flat) $clock] ne $label} {
      puts "note: port budgets of $clock count from $label with the views but not in the flat design"
    }
  }

  # differences, view minus flat
  step "tile port slack with views minus flat slack, corner $corner, mode $mode"
  puts "figures in ps, tiles as (row,column)"
  set groups [lsort -unique [concat {*}[lmap tile [dict keys $rows(view)] { dict keys [dict get $rows(view) $tile] }]]]
  set worst {setup {} hold {}}
  set one_sided {}
  puts [format "%-18s | %8s %8s %8s %-7s | %8s %8s %8s %-7s" "" setup view flat tile hold view flat tile]
  foreach group $groups {
    set line [format "%-18s" $group]
    foreach check {setup hold} index {0 1} {
      set group_worst {}
      foreach tile [lsort [dict keys $rows(view)]] {
        if {![dict exists $rows(view) $tile $group]} {
          continue
        }
        set view [lindex [dict get $rows(view) $tile $group] $index]
        set flat [lindex [dict get $rows(flat) $tile $group] $index]
        if {$view eq "none" && $flat eq "none"} {
          continue
        }
        if {$view eq "none" || $flat eq "none"} {
          lappend one_sided "$check through $tile $group: view $view, flat $flat"
          continue
        }
        set difference [expr {$view - $flat}]
        if {$group_worst eq "" || abs($difference) > abs([lindex $group_worst 0])} {
          set group_worst [list $difference $view $flat $tile]
        }
      }
      if {$group_worst eq ""} {
        append line [format " | %8s %8s %8s %-7s" none "" "" ""]
        continue
      }
      lassign $group_worst difference view flat tile
      set place $tile
      if {[regexp {g_column\[(\d+)\]\.g_row\[(\d+)\]} $tile -> column row]} {
        set place ($row,$column)
      }
      append line [format " | %8.1f %8.1f %8.1f %-7s" $difference $view $flat $place]
      if {[dict get $worst $check] eq "" || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $tile $group]
      }
    }
    puts $line
  }

  step "verdict, corner $corner"
  foreach line $one_sided {
    puts "view compare: a path is timed in one analysis only, $line"
  }
  set largest 0.0
  foreach check {setup hold} {
    if {[dict get $worst $check] eq ""} {
      give_up "no tile port has a $check path in both analyses"
    }
    lassign [dict get $worst $check] difference tile group
    puts [format "worst %s difference at %s: %.1f ps at %s %s" $check $corner $difference $tile $group]
    set largest [expr {max($largest, abs($difference))}]
  }
  set failed 0
  if {[llength $one_sided] > 0} {
    puts [format "FAIL view_one_sided_%s %d 0" $name_tag [llength $one_sided]]
    set failed 1
  }
  if {$largest <= $limit} {
    puts [format "PASS view_difference_%s %.1f %s" $name_tag $largest $limit]
  } else {
    puts [format "FAIL view_difference_%s %.1f %s" $name_tag $largest $limit]
    set failed 1
  }
  puts [expr {$failed ? "OWN CHECK FAIL" : "OWN CHECK PASS"}]
  exit $failed
}

# ---------------------------------------------------------------------------------------------------------
# one analysis: the top with its tiles as Liberty views, or flat

set top_netlist [setting FLAT_TOP_NETLIST build/signoff/vtx_top/layout/final.v]
set top_spef [setting FLAT_TOP_PARASITICS build/signoff/vtx_top/parasitics]/$corner.spef
set sdc_file [setting FLAT_SDC constraints/vtx_top.$mode.sdc]
set inputs [list $top_netlist $top_spef $sdc_file]
set tile_view [setting VIEW_TILE_VIEWS build/vtx_tile/views]/vtx_tile_[dict get {SS slow FF fast} $corner].lib
set top_view [setting VIEW_TOP_VIEWS build/views]/vtx_top_[dict get {SS slow FF fast} $corner].lib
# A view is read with its view for hold (NAME_min.lib), which OpenSTA takes for the early paths.
set min_view ""
if {$level eq "top"} {
  lappend inputs [expr {$session eq "view" ? $top_view : $tile_view}]
  if {$session eq "view"} {
    set min_view [file rootname $top_view]_min.lib
  }
} elseif {$session eq "view"} {
  lappend inputs $tile_view
  set min_view [file rootname $tile_view]_min.lib
} else {
  set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/vtx_tile/layout/final.v]
  set tile_spef [setting FLAT_TILE_PARASITICS build/signoff/vtx_tile/parasitics]/$corner.spef
  lappend inputs $tile_netlist $tile_spef
}
foreach file [concat $inputs [expr {$min_view eq "" ? {} : [list $min_view]}]] {
  if {![file readable $file]} {
    give_up "$file not found"
  }
}
file mkdir $work
file delete [table_file $session]

if {[catch {

if {$level eq "top"} {
  step "ports of vtx_top [expr {$session eq "view" ? "as its Liberty view" : "as routed"}], corner $corner, mode $mode"
} else {
  step "tile ports with the tiles [expr {$session eq "view" ? "as Liberty views" : "flat"}], corner $corner, mode $mode"
}
puts "top netlist   $top_netlist"
puts "top SPEF      $top_spef"
if {$level eq "top"} {
  puts "[expr {$session eq "view" ? "top view " : "tile view"}]     [lindex $inputs end]"
} elseif {$session eq "view"} {
  puts "tile view     $tile_view"
} else {
  puts "tile netlist  $tile_netlist"
  puts "tile SPEF     $tile_spef"
}
if {$min_view ne ""} {
  puts "view for hold $min_view"
}
puts "constraints   $sdc_file"

# Liberty
# Both analyses read the cells as flat timing does, with the ICG arcs' when conditions dropped in a run-time
# copy, so the tile's model is the only difference. In func mode the conditions never hold the clock off.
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
if {$level eq "top" || $session eq "view"} {
  read_liberty [lindex $inputs end]
}
if {$min_view ne ""} {
  read_liberty -min $min_view
}
set_cmd_units -time ps -capacitance fF

# netlists
# The top's view is timed inside a wrapper with the same ports, written from the routed top's own.
if {$level eq "top" && $session eq "view"} {
  set channel [open $top_netlist]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?[A-Za-z_][A-Za-z0-9_]*;} [read $channel]]
  close $channel
  set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  if {[llength $names] == 0} {
    give_up "$top_netlist declares no ports"
  }
  set wrapper $work/vtx_top_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module vtx_top_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  vtx_top block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design vtx_top_wrapper]} {
    give_up "the wrapper of the top's view did not link"
  }
  set tiles [get_cells -quiet -filter "ref_name == vtx_top" *]
  if {[llength $tiles] != 1 || [[lindex $tiles 0] liberty_cell] eq "NULL"} {
    give_up "the wrapper holds no Liberty cell vtx_top"
  }
  set tile_names vtx_top
} else {
  if {$session eq "flat" && $level eq "tile"} {
    read_verilog $tile_netlist
  }
  read_verilog $top_netlist
  if {![link_design vtx_top]} {
    give_up "vtx_top did not link"
  }
  set tiles [get_cells -quiet -filter "ref_name == vtx_tile" *]
  if {[llength $tiles] != 16} {
    give_up "found [llength $tiles] instances of vtx_tile, not 16"
  }
  foreach tile $tiles {
    if {($session eq "view" || $level eq "top") != ([$tile liberty_cell] ne "NULL")} {
      give_up "[get_full_name $tile] is [expr {$session eq "view" ? "no Liberty cell" : "not a module"}]"
    }
  }
  set tile_names [expr {$level eq "top" ? "vtx_top" : [lsort [lmap tile $tiles { get_full_name $tile }]]}]
}

# parasitics, the top first
step "parasitics"
set started [clock seconds]
if {!($level eq "top" && $session eq "view")} {
  read_spef $top_spef
}
if {$session eq "flat" && $level eq "tile"} {
  foreach tile $tile_names {
    read_spef -path $tile $tile_spef
  }
}
puts "SPEF read in [expr {[clock seconds] - $started}] s"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+} $line]} {
    puts "note: $line"
  }
}

# constraints
# The port budgets count from the top's own registers in both analyses. Otherwise the helper would count
# the 16 tile clock pins and the SRAMs with the views, and every tile register when flat.
step "constraints"
proc own_register {pin} {
  set instance [$pin instance]
  expr {[$instance parent] eq [sta::top_instance]
    && ![string match fakeram7_* [[$instance cell] name]] && [[$instance cell] name] ne "vtx_tile"}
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
# The top's ports are compared with budgets from the ideal clock edge, since the view has no registers.
proc ideal_budgets {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      return [list -clock $clock]
    }
  }
}
set narrowing [expr {$level eq "top" ? "ideal_budgets" : "narrow_registers"}]
trace add execution source leave $narrowing
set ::clock_tree_built 1
source $sdc_file
trace remove execution source leave $narrowing
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# OpenSTA counts an input port's SDC load only where the port's net has no parasitics. The routed top's SPEF
# covers its input nets, the wrapper's nets have none, so the view would see 4 fF more on each input's driver
# (7 ps more delay and 14 ps more transition on the AXI4-Lite clock at SS). The view is timed without them.
if {$level eq "top" && $session eq "view"} {
  set_load 0 [all_inputs]
}
set budgets {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {![own_register $::clock_arrival::chosen($key)]} {
      give_up "the port budgets of $clock count from $label, which is no register of the top"
    }
    puts "port budgets of $clock count from $label"
    lappend budgets "# budget $clock $label"
  }
}

# port groups
# A pin is constant when a leaf pin on its net carries a tie or case value. Seen from a tile's hierarchical
# pin, only the leaf pins across the hierarchy carry the value.
proc constant {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [sta::pin_sim_logic_value $other] in {0 1}} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

# worst slack through each group
# One search with -path_delay min_max returns the worst setup and hold path of every path group, and is a
# third faster than two searches in the flat design. A new search frees the path ends found before, so the
# slacks are read before the next one.
step "worst slack through the tile ports"
set started [clock seconds]
set rows {}
set skipped {}
foreach tile $tile_names {
  set groups {}
  set pins [expr {$level eq "top" ? [get_ports {link_* cand_* s_axi_*}] : [get_pins -of_objects [get_cells $tile]]}]
  foreach pin $pins {
    set port [get_name $pin]
    set group [regsub {\[\d+\]$} $port {}]
    if {$level eq "top" && $port ne "s_axi_aclk"} {
      dict lappend groups $group $pin
      continue
    }
    if {$level eq "top" || $port eq "clk" || [$pin net] eq "NULL" || [constant $pin]} {
      dict incr skipped $group
      continue
    }
    dict lappend groups $group $pin
  }
  foreach group [lsort [dict keys $groups]] {
    set slack {max none min none}
    set searches {}
    if {$level eq "top"} {
      foreach port [dict get $groups $group] {
        lappend searches [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
      }
    } else {
      lappend searches [list -through [dict get $groups $group]]
    }
    foreach search $searches {
      foreach end [find_timing_paths -path_delay min_max {*}$search -group_path_count 1] {
        set side [$end min_max]
        set value [expr {[$end slack] * 1e12}]
        if {[dict get $slack $side] eq "none" || $value < [dict get $slack $side]} {
          dict set slack $side $value
        }
      }
    }
    set figures [lmap side {max min} {
      expr {[dict get $slack $side] eq "none" ? "none" : [format %.2f [dict get $slack $side]]}
    }]
    lappend rows [join [list $tile $group {*}$figures] \t]
  }
}
puts "[llength $rows] port groups timed in [expr {[clock seconds] - $started}] s"
puts "skipped pins (clock, constant or unconnected) over all tiles:\
  [join [lmap group [lsort [dict keys $skipped]] { format "%s %d" $group [dict get $skipped $group] }] {, }]"

# table
# It is written under another name and renamed when complete, so a session that dies leaves no table.
set file [table_file $session]
set channel [open $file.part w]
puts $channel "# $session $name_tag"
puts $channel "tile\tgroup\tsetup\thold"
foreach line $budgets {
  puts $channel $line
}
foreach row $rows {
  puts $channel $row
}
puts $channel "# rows [llength $rows]"
close $channel
file rename -force $file.part $file
puts "table $file, [llength $rows] rows"

} message]} {
  puts "view compare: $message"
  puts $::errorInfo
  puts "OWN CHECK FAIL"
  exit 1
}

puts "OWN CHECK PASS"
