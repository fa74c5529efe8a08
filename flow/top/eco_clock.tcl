# vtx_top clock balance on the routed parasitics, before the ECO (6_route to 6_0_clock) and after it
# (6_2_markers to 6_3_clock)
source flow/top/setup.tcl
source flow/common/extraction.tcl
source flow/top/eco_steps.tcl

set stage $::env(CLOCK_STAGE)
read_db $build_dir/$::env(CLOCK_INPUT).odb

# A Verilog or SPEF reader refuses a net that has an instance's name, as the tree's delay buffers and their
# nets have, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "net $name renamed ${name}_net"
  }
}

# All three corners are loaded, since the port skew limit holds at each of them and wires and cells scale
# differently from one corner to the next.
set corners {slow SS typical TT fast FF}
read_top_libs $corners
extract_routed $build_dir/$stage.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

# clk arrival (ps) at a pin for each corner, midway between early and late
proc corner_arrivals {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict map {corner time} [dict get $found clk] {expr {$time * 1e12}}]
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc set_flavour {inst flavour} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$flavour master
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $master
  $inst setDoNotTouch $protected
}

set file $report_dir/$stage.txt
set handle [open $file w]

# link row
# The link row's branch leaves the H-tree root at clock_north_tap, passes a repeater at the last row
# channel and reaches clock_north_root, whose tree clocks the row. Its buffers and its registers' clock
# pins are found by walking that path.
set branch {}
set row_pins {}
set inst [$block findInst clock_north_tap]
while {[$inst getName] ne "clock_north_root"} {
  lappend branch $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set inst [$load getInst]
}
set nets [list [[$inst findITerm Y] getNet]]
lappend branch $inst
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^S?DF} [[$load getMaster] getName]]} {
      lappend row_pins [$load getName]/[[$iterm getMTerm] getName]
    } else {
      lappend branch $load
      # the tree builder's dummy loads drive nothing
      set output [$load findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "link row branch: [llength $branch] buffers, [llength $row_pins] registers"

# the row's mean arrival less the mean register arrival, at each corner
proc row_offsets {} {
  global row_pins corners
  set sums {}
  foreach pin $row_pins {
    dict for {corner time} [corner_arrivals $pin] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set offsets {}
  foreach corner [dict keys $corners] {
    set mean [mean_clock_arrival clk $corner]
    dict set offsets $corner [expr {[dict get $sums $corner] / [llength $row_pins] - $mean}]
  }
  return $offsets
}

proc format_offsets {offsets} {
  return [join [lmap {corner value} $offsets {format "%s %+.1f" $corner $value}] ", "]
}

# The port skew limit is 5% of the period (47 ps) from the mean register arrival at every corner.
set offsets [row_offsets]
puts $handle "link row before: [format_offsets $offsets] ps from the mean register arrival"
puts "link row before: [format_offsets $offsets]"
proc centre {offsets} {
  return [expr {([tcl::mathfunc::max {*}[dict values $offsets]] + [tcl::mathfunc::min {*}[dict values $offsets]]) / 2}]
}

# tile clock pins
# The H-tree's branches are matched in the tree builder's estimate, but each routed branch takes its own
# layers and detours: the tile clock pins of top run 29 spread over 46 ps. Every buffer below the root
# may take any of the three flavours. The effect of each swap on the 16 pins is measured once, and the
# combination with the least spread at SS and FF, on the sum of those effects, is applied and timed.
set tile_pins {}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtx_tile"} {
    lappend tile_pins [$inst getName]/clk
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ni $leaves} {
        lappend leaves [[$iterm getInst] getName]
      }
    }
  }
}
set halves {clock_htree_0 clock_htree_2}
set quads {clock_htree_0_0 clock_htree_0_2 clock_htree_2_0 clock_htree_2_2}

proc pin_times {} {
  global tile_pins
  set times {}
  foreach pin $tile_pins {
    set arrivals [corner_arrivals $pin]
    dict set times $pin [list [dict get $arrivals slow] [dict get $arrivals fast]]
  }
  return $times
}

proc spread {times} {
  set result {}
  foreach index {0 1} {
    set values [lmap {pin pair} $times {lindex $pair $index}]
    lappend result [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $result
}

set base [pin_times]
lassign [spread $base] slow_spread fast_spread
puts $handle [format "tile clock pins before: spread %.1f ps at SS, %.1f ps at FF" $slow_spread $fast_spread]

# effect of each flavour of each buffer, as {pin {slow fast}}
set effects {}
foreach name [concat $halves $quads $leaves] {
  set inst [$block findInst $name]
  set own [flavour_of $inst]
  foreach flavour {R L SL} {
    if {$flavour eq $own} {
      dict set effects $name $flavour {}
      continue
    }
    set_flavour $inst $flavour
    set delta {}
    dict for {pin pair} [pin_times] {
      set before [dict get $base $pin]
      lassign $pair slow fast
      if {abs($slow - [lindex $before 0]) > 0.01 || abs($fast - [lindex $before 1]) > 0.01} {
        dict set delta $pin [list [expr {$slow - [lindex $before 0]}] [expr {$fast - [lindex $before 1]}]]
      }
    }
    dict set effects $name $flavour $delta
  }
  set_flavour $inst $own
}

proc add_effect {times effect} {
  dict for {pin pair} $effect {
    lassign [dict get $times $pin] slow fast
    dict set times $pin [list [expr {$slow + [lindex $pair 0]}] [expr {$fast + [lindex $pair 1]}]]
  }
  return $times
}

# Halves and quads are tried in every combination. For each, the leaves are chosen one by one for the
# spread that their tile leaves against the pins already fixed.
set best_cost 1e9
set best_choice {}
set flavours {R L SL}
foreach half_0 $flavours {
  foreach half_2 $flavours {
    foreach quad_00 $flavours {
      foreach quad_02 $flavours {
        foreach quad_20 $flavours {
          foreach quad_22 $flavours {
            set choice [dict create clock_htree_0 $half_0 clock_htree_2 $half_2 clock_htree_0_0 $quad_00 \
              clock_htree_0_2 $quad_02 clock_htree_2_0 $quad_20 clock_htree_2_2 $quad_22]
            set times $base
            dict for {name flavour} $choice {
              set times [add_effect $times [dict get $effects $name $flavour]]
            }
            foreach leaf $leaves {
              set leaf_best 1e9
              foreach flavour $flavours {
                lassign [spread [add_effect $times [dict get $effects $leaf $flavour]]] slow fast
                if {max($slow, $fast) < $leaf_best} {
                  set leaf_best [expr {max($slow, $fast)}]
                  set leaf_flavour $flavour
                }
              }
              dict set choice $leaf $leaf_flavour
              set times [add_effect $times [dict get $effects $leaf $leaf_flavour]]
            }
            lassign [spread $times] slow fast
            if {max($slow, $fast) < $best_cost - 0.05} {
              set best_cost [expr {max($slow, $fast)}]
              set best_choice $choice
            }
          }
        }
      }
    }
  }
}
set swapped 0
dict for {name flavour} $best_choice {
  set inst [$block findInst $name]
  if {[flavour_of $inst] ne $flavour} {
    set_flavour $inst $flavour
    incr swapped
  }
}
lassign [spread [pin_times]] slow_spread fast_spread
puts $handle [format "tile clock pins after %d swaps: spread %.1f ps at SS, %.1f ps at FF (%.1f expected)" $swapped \
  $slow_spread $fast_spread $best_cost]

# Before the ECO, whose reroute can take a changed clock net, the row's delay buffers are taken out while it
# is late by more than half a buffer. They are only counted here, on this session's copy, and the ECO
# removes them, since the router keeps the old route of a net that changed before the ECO started. After
# the ECO, the branch's buffers change threshold flavour, one at a time, until the middle of the row's
# offsets over the corners is within 8 ps of zero. The flavours share one layout, so no wire moves.
if {[info exists ::env(CLOCK_REMOVED)]} {
  puts $handle "link row after: [format_offsets $offsets] ps from the mean register arrival"
  close $handle
  write_db $build_dir/$stage.odb

  set delays [lsort -dictionary [lmap inst $branch {
    expr {[string match north_delay_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set removed {}
  set step 20.0
  foreach name $delays {
    if {[centre $offsets] < $step / 2} {
      break
    }
    set before [centre $offsets]
    remove_clock_buffer $name
    lappend removed $name
    set offsets [row_offsets]
    set step [expr {$before - [centre $offsets]}]
    puts "$name taken out: [format_offsets $offsets]"
  }
  set list_file [open $::env(CLOCK_REMOVED) w]
  foreach name $removed {
    puts $list_file $name
  }
  close $list_file
  set handle [open $file a]
  puts $handle "link row with [llength $removed] of [llength $delays] delay buffers taken out in the ECO: [format_offsets $offsets]\
    ps (estimate)"
  close $handle
} else {
  foreach inst $branch {
    set middle [centre $offsets]
    if {abs($middle) <= 8} {
      break
    }
    set flavour [flavour_of $inst]
    set swap [dict get [expr {$middle > 0 ? {R L L SL SL SL} : {R R L R SL L}}] $flavour]
    if {$swap eq $flavour} {
      continue
    }
    set_flavour $inst $swap
    set offsets [row_offsets]
    puts "[$inst getName] to $swap: [format_offsets $offsets]"
  }
  puts $handle "link row after: [format_offsets $offsets] ps from the mean register arrival"
  close $handle
  write_db $build_dir/$stage.odb
}
