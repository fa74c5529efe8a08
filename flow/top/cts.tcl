# vtx_top clock trees: trunk and H-tree to the tiles, register trees of clk and axi_clk, and their balance
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/3_place.odb
read_top_libs
set_flow_rc
read_sdc $func_sdc
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master BUFx16f_ASAP7_75t_L
set branch_master BUFx12f_ASAP7_75t_L
set delay_master BUFx4_ASAP7_75t_L

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Places a buffer centred on x y (um), between two nets.
proc clock_buffer {name master_name x y input output} {
  global dbu row_height
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set row [expr {round($row_height * $dbu)}]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu / $row) * $row}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Puts a buffer ahead of every load of a net and returns it. A buffer for one load is a delay cell next to
# that load. A buffer for several loads drives their branch: it is a branch buffer at the loads' centre. In
# top run 42 the far branch's last delay cell stood beside the first of its three channel roots and drove
# the other two over 95 and 190 um, which put 379 ps of slew at SS on the far root's input.
proc delay_loads {net name} {
  global delay_master branch_master dbu
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + double($x) / $dbu}]
      set sum_y [expr {$sum_y + double($y) / $dbu}]
    }
  }
  set output [clock_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  if {[llength $loads] == 1} {
    return [clock_buffer $name $delay_master [expr {$sum_x + 1}] $sum_y $net $output]
  }
  return [clock_buffer $name $branch_master [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] \
    $net $output]
}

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

# tile grid
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[(\d)\\?\]} [$inst getName] -> column row]} {
    dict set tiles $row $column $inst
  }
}
set tile_master [[ord::get_db] findMaster vtx_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
proc tile_origin {row column} {
  global tiles dbu
  lassign [[dict get $tiles $row $column] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
# middle of the channel east of column k and north of row k
for {set k 0} {$k < 3} {incr k} {
  set column_gap($k) [expr {([lindex [tile_origin 0 $k] 0] + $tile_width + [lindex [tile_origin 0 [expr {$k + 1}]] 0]) / 2}]
  set row_gap($k) [expr {([lindex [tile_origin $k 0] 1] + $tile_width + [lindex [tile_origin [expr {$k + 1}] 0] 1]) / 2}]
}

# sinks of clk
set clk_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "vtx_tile"} {
    lappend tile_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clk sinks: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs, [llength $register_pins] registers"

# trunk
# The clk pin lies under the stub SRAM, so the first buffer sits just north of it. The trunk then runs up
# the middle channel to the array centre, with a buffer at the crossing of the first row channel.
set clk_x [expr {double([[[$block findBTerm clk] getBBox] xCenter]) / $dbu}]
set stub_top 0.0
foreach iterm $sram_pins {
  set stub_top [expr {max($stub_top, double([[[$iterm getInst] getBBox] yMax]) / $dbu)}]
}
set trunk [clock_net clock_trunk]
clock_buffer clock_trunk_south $trunk_master $clk_x [expr {$stub_top + 3}] $clk_net $trunk
set trunk_north [clock_net clock_trunk_north]
clock_buffer clock_trunk_north $trunk_master $column_gap(1) $row_gap(0) $trunk $trunk_north

# H-tree: root at the array centre, then the two halves, the four quads on the crossings of the outer
# channels, and beside each quad one leaf buffer for each of the four tiles around that crossing. A leaf's
# wire runs up or down the column channel and along the tile's free M6 band at its pin row, the same length
# for every tile. In top run 29 a leaf stood in the row channel under the pin and drove the tile above and
# the one below; the router took 44 um of M2 along the channel to reach the column channel, which put
# 178 ps of slew and 53 ps of wire delay on each tile's clock pin at SS.
set htree [clock_net clock_htree]
clock_buffer clock_htree_root $trunk_master $column_gap(1) $row_gap(1) $trunk_north $htree
foreach half {0 2} {
  set half_net [clock_net clock_htree_$half]
  clock_buffer clock_htree_$half $branch_master $column_gap($half) $row_gap(1) $htree $half_net
  foreach quad {0 2} {
    set quad_net [clock_net clock_htree_${half}_$quad]
    clock_buffer clock_htree_${half}_$quad $branch_master $column_gap($half) $row_gap($quad) $half_net $quad_net
    foreach row [list $quad [expr {$quad + 1}]] {
      foreach column [list $half [expr {$half + 1}]] {
        set leaf_net [clock_net clock_tile_${row}_$column]
        set x [expr {$column_gap($half) + ($column == $half ? -2.5 : 2.5)}]
        set y [expr {$row_gap($quad) + ($row == $quad ? -2.0 : 2.0)}]
        clock_buffer clock_tile_${row}_$column $branch_master $x $y $quad_net $leaf_net
        [[dict get $tiles $row $column] findITerm clk] connect $leaf_net
      }
    }
  }
}

# register branches
# The strip's registers hang on a branch that leaves the trunk at its first buffer. The link row under the
# north edge and the few registers in the channels get a branch each from the H-tree root, so the strip's
# tree stays compact. The delay buffers that balance all three against the tiles go in ahead of their roots
# once the trees are built. With the link row and the channel registers on one root, the tree builder split
# off the link row behind a clone of the root buffer and built no tree for it (102 flops on one buffer,
# 228 ps of clock slew at TT in top run 20).
set register_head [clock_net clock_register_head]
clock_buffer clock_register_tap $trunk_master [expr {$clk_x + 4}] [expr {$stub_top + 3}] $trunk $register_head
set registers [clock_net clock_registers]
clock_buffer clock_register_root $trunk_master [expr {$clk_x + 8}] [expr {$stub_top + 3}] $register_head $registers
set array_y0 [lindex [tile_origin 0 0] 1]
set array_y1 [expr {[lindex [tile_origin 3 0] 1] + $tile_width}]
set far_pins {}
set north_pins {}
set far_iterms {}
set north_iterms {}
set north_y 0.0
foreach iterm $register_pins {
  lassign [[$iterm getInst] getLocation] x y
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$y > $array_y1 * $dbu} {
    lappend north_iterms $iterm
    lappend north_pins $name
    set north_y [expr {$north_y + double($y) / $dbu}]
  } elseif {$y > $array_y0 * $dbu} {
    lappend far_iterms $iterm
    lappend far_pins $name
  } else {
    $iterm connect $registers
  }
}
set north_y [expr {$north_y / [llength $north_pins]}]

set far_head [clock_net clock_far_head]
clock_buffer clock_far_tap $branch_master [expr {$column_gap(1) + 4}] $row_gap(1) $htree $far_head
# Each row channel with registers gets a root of its own at their centre. With one root for all of them, the
# tree's buffers were legalized into the channel next to the root, up to 95 um from their registers, and
# the clock slew there reached 273 ps at TT (top run 22).
set pitch_y [expr {[lindex [tile_origin 1 0] 1] - [lindex [tile_origin 0 0] 1]}]
set channel_nets {}
set channel_count 0
for {set k 0} {$k < 3} {incr k} {
  set iterms {}
  set sum_x 0.0
  foreach iterm $far_iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {abs(double($y) / $dbu - $row_gap($k)) < $pitch_y / 2} {
      lappend iterms $iterm
      set sum_x [expr {$sum_x + double($x) / $dbu}]
    }
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set channel_net [clock_net clock_registers_channel_$k]
  clock_buffer clock_channel_root_$k $branch_master [expr {$sum_x / [llength $iterms]}] $row_gap($k) $far_head \
    $channel_net
  foreach iterm $iterms {
    $iterm connect $channel_net
  }
  lappend channel_nets [$channel_net getName]
  incr channel_count [llength $iterms]
  puts "channel $k: [llength $iterms] registers"
}
if {$channel_count != [llength $far_iterms]} {
  error "[expr {[llength $far_iterms] - $channel_count}] registers in the array lie in no row channel"
}
# The link row's branch climbs two tile pitches from the root, up the middle column channel, with a
# repeater at the last crossing. As one wire from a tap beside the root, it came 80 ps later on the routed
# wires than the tree builder had estimated (top runs 26 to 29).
set north_span [clock_net clock_north_span]
clock_buffer clock_north_tap $branch_master $column_gap(1) [expr {$row_gap(1) + 3}] $htree $north_span
set north_head [clock_net clock_north_head]
clock_buffer clock_north_repeater $branch_master $column_gap(1) $row_gap(2) $north_span $north_head
set north_registers [clock_net clock_registers_north]
clock_buffer clock_north_root $branch_master $column_gap(1) $north_y $north_head $north_registers
foreach iterm $north_iterms {
  $iterm connect $north_registers
}
puts "register branches: [expr {[llength $register_pins] - [llength $far_pins] - [llength $north_pins]}] in the strip,\
  [llength $north_pins] in the link row, [llength $far_pins] in the channels"

# register trees of clk and axi_clk
# The SRAMs are left off while the trees are built, so the builder makes no macro tree for them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list clock_registers clock_registers_north {*}$channel_nets s_axi_aclk] -root_buf $trunk_master \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -balance_levels \
  -apply_ndr none -repair_clock_nets

# Each SRAM clock pin joins the register tree at the leaf buffer nearest to it.
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set sram_x [$box xCenter]
  set sram_y [$box yCenter]
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {![string match clknet_*clock_registers [$net getName]]} {
      continue
    }
    set driver ""
    set leaf 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[string match SDFH* [[[$other getInst] getMaster] getName]] && [[$other getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {!$leaf || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk register tree found for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / $dbu}]]
}
global_connect

# timing with the trees
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc

# Tile insertion delay, midway between the model's early and late clock tree paths at the slow corner
set handle [open $build_dir/tile/vtx_tile_slow.lib]
set model [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $model -> value]} {
    error "the tile model has no $kind clock tree path"
  }
  lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc tile_pin_mean {} {
  global tiles
  set sum 0.0
  set count 0
  dict for {row columns} $tiles {
    dict for {column inst} $columns {
      set sum [expr {$sum + [clock_arrival [$inst getName]/clk]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balancing: delay buffers ahead of a branch root until its registers see the clock when the tiles' own
# flops do. The axi_clk tree then follows the core registers.
proc balance {net_name measure target label} {
  global block
  set net [$block findNet $net_name]
  set inserted 0
  set arrival [eval $measure]
  set step 0.0
  while {$target - $arrival > $step / 2} {
    set buffer [delay_loads $net ${label}_delay_$inserted]
    incr inserted
    estimate_parasitics -placement
    set before $arrival
    set arrival [eval $measure]
    set step [expr {$arrival - $before}]
    if {$inserted > 40 || $step <= 0} {
      error "balance $label: no progress after $inserted buffers"
    }
  }
  puts [format "balance %s: %d delay buffers, %.1f ps against %.1f ps" $label $inserted $arrival $target]
  return $inserted
}

set pin_mean [tile_pin_mean]
set core_target [expr {$pin_mean + $tile_insertion}]
puts [format "tile pins %.1f ps, tile insertion %.1f ps, registers %.1f ps before balancing" \
  $pin_mean $tile_insertion [mean_clock_arrival clk]]
puts [format "link row %.1f ps, channel registers %.1f ps before balancing" [pins_mean $north_pins] \
  [pins_mean $far_pins]]
set north_delays [balance clock_north_head [list pins_mean $north_pins] $core_target north]
set far_delays [balance clock_far_head [list pins_mean $far_pins] $core_target far]
set core_delays [balance clock_register_head {mean_clock_arrival clk} $core_target core]
set core_mean [mean_clock_arrival clk]
set axi_delays [balance s_axi_aclk {mean_clock_arrival axi_clk} $core_mean axi]
legalize_top

# reports and checkpoint
estimate_parasitics -placement
set file $report_dir/4_1_cts.txt
set handle [open $file w]
set tile_arrivals {}
dict for {row columns} $tiles {
  dict for {column inst} $columns {
    lappend tile_arrivals [clock_arrival [$inst getName]/clk]
  }
}
set pin_mean [tile_pin_mean]
puts $handle [format "tile pins %.1f ps (%.1f to %.1f), tile insertion %.1f ps, tile flops %.1f ps" $pin_mean \
  [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_insertion \
  [expr {$pin_mean + $tile_insertion}]]
puts $handle [format "registers clk %.1f ps (%d delay buffers), link row %.1f ps (%d), channel registers %.1f ps (%d)" \
  [mean_clock_arrival clk] $core_delays [pins_mean $north_pins] $north_delays [pins_mean $far_pins] $far_delays]
puts $handle [format "axi_clk %.1f ps (%d delay buffers)" [mean_clock_arrival axi_clk] $axi_delays]
close $handle
report_clock_skew >> $file
report_clock_latency >> $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
write_db $build_dir/4_1_cts.odb
