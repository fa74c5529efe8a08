# vtx_top link row clock, balanced on the routed parasitics, before the ECO (6_route to 6_0_clock) and after
# it (6_2_markers to 6_3_clock)
source flow/top/setup.tcl
source flow/common/extraction.tcl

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

read_top_libs $slow_only
extract_routed $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# arrival of the clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# The link row's branch leaves the H-tree at clock_north_tap and crosses the array to clock_north_root, whose
# tree clocks the row. Its buffers and its registers' clock pins are found by walking that path.
set branch {}
set row_pins {}
set inst [$block findInst clock_north_tap]
while {[$inst getName] ne "clock_north_root"} {
  lappend branch $inst
  set load [lindex [[[$inst findITerm Y] getNet] getITerms] 0]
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

proc row_offset {} {
  global row_pins
  set sum 0.0
  foreach pin $row_pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $row_pins] - [mean_clock_arrival clk]}]
}

# The port skew limit is 5% of the period (47 ps) from the mean register arrival. The routed branch can
# come out tens of ps away from the balance that the tree builder set on estimated wires, so its buffers
# change threshold flavour, one at a time, until the row is within 15 ps. The flavours share one layout,
# so no wire moves.
set offset [row_offset]
puts [format "link row %.1f ps from the mean register arrival" $offset]
foreach inst $branch {
  if {abs($offset) <= 15} {
    break
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} {
    continue
  }
  set faster [dict get {R L L SL SL SL} $flavour]
  set slower [dict get {R R L R SL L} $flavour]
  set swap $base[expr {$offset > 0 ? $faster : $slower}]
  if {$swap eq $master} {
    continue
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] $swap
  $inst setDoNotTouch $protected
  set offset [row_offset]
  puts [format "%s %s to %s: link row %.1f ps from the mean" [$inst getName] $master $swap $offset]
}

set file $report_dir/$stage.txt
set handle [open $file w]
puts $handle [format "link row %.1f ps from the mean register arrival at SS" $offset]
close $handle
write_db $build_dir/$stage.odb
