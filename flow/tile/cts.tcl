# vtx_tile clock tree from the centre pin, then setup and hold repair at both corners
source flow/tile/settings.tcl
source flow/common/platform.tcl
set_thread_count $thread_count

read_views
read_corners $slow_fast
read_db $build_dir/6_place.odb
source flow/tile/constraints.tcl

estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list $clock_buffers -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# gated branches
# The tree builder balances the registers behind one clock gate among themselves, but not one gate's group
# against another's. In the signed-off tile at 88.56 um the groups' mean arrivals at SS ran from 262 ps
# (the intersection pipe, whose gate sits next to the clock pin) to 316 ps, which put 60 ps of skew inside
# every tile. Buffers ahead of an early gate's clock pin bring its group to within half a buffer of the
# latest group at the start, so no group is ever delayed past it.
proc gate_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set flops {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^S?DF} [[$load getMaster] getName]]} {
          lappend flops [$load getName]
        } elseif {[set output [$load findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    dict set groups [$inst getName] $flops
  }
  return $groups
}

# clock arrival (ps, latest rising edge) at every clock pin, by instance
proc clock_pin_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    if {[$paths has_next]} {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[[$paths next] arrival] * 1e12}]
    }
    $paths finish
  }
  return $arrivals
}

proc group_means {groups arrivals} {
  set means {}
  set gated {}
  dict for {gate flops} $groups {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [dict get $arrivals $flop]}]
      dict set gated $flop 1
    }
    dict set means $gate [expr {$sum / max(1, [llength $flops])}]
  }
  set sum 0.0
  set count 0
  dict for {name arrival} $arrivals {
    if {![dict exists $gated $name] && [dict exists $groups $name] == 0
        && [regexp {^S?DF} [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  dict set means {} [expr {$sum / max(1, $count)}]
  return $means
}

proc report_groups {file title means} {
  puts $file $title
  foreach {gate mean} [lsort -stride 2 -index 1 -real $means] {
    puts $file [format "  %-60s %6.1f" [expr {$gate eq {} ? {ungated registers} : $gate}] $mean]
  }
}

detailed_placement
estimate_parasitics -placement
set groups [gate_groups]
set gate_report [open $report_dir/cts_gates.txt w]
set means [group_means $groups [clock_pin_arrivals]]
report_groups $gate_report "register groups before balancing, mean clock arrival at SS (ps)" $means
set delay_count 0
set last_delay {}
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 12} {incr round} {
  set early {}
  dict for {gate mean} $means {
    if {$gate ne {} && $target - $mean > 12.0} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach gate $early {
    set inst [[ord::get_db_block] findInst $gate]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count]
    dict set last_delay $gate $buffer
    incr delay_count
  }
  estimate_parasitics -placement
  set means [group_means $groups [clock_pin_arrivals]]
}

# A buffer adds about 20 ps, so a group can end up to 12 ps early or 8 ps late. Its last delay buffer then
# moves to RVT (slower) or SLVT (faster) in the same footprint.
set trimmed 0
dict for {gate buffer} $last_delay {
  set offset [expr {[dict get $means $gate] - $target}]
  if {abs($offset) > 5.0} {
    replace_cell $buffer [expr {$offset < 0 ? {BUFx4_ASAP7_75t_R} : {BUFx4_ASAP7_75t_SL}}]
    incr trimmed
  }
}
estimate_parasitics -placement
set means [group_means $groups [clock_pin_arrivals]]
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
report_groups $gate_report [format "after %d delay buffers in %d rounds, %d of them in another flavour, group means\
  within %.1f ps" $delay_count $round $trimmed $spread] $means
close $gate_report
if {$spread > 40.0} {
  error [format "gated branches: group means spread over %.1f ps after %d delay buffers" $spread $delay_count]
}
puts [format "gated branches: %d delay buffers, group means within %.1f ps" $delay_count $spread]

# Port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
source flow/tile/constraints.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set file $report_dir/cts_timing.txt
report_clock_skew > $file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
report_worst_slack -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -digits 1 >> $file
report_design_area

# new and resized cells on the supplies
global_connect

write_db $build_dir/7_cts.odb
