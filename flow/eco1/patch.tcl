# vtx_top ECO 1: PEAKS_DROPPED patched into the released routed top
source flow/top/setup.tcl
source flow/top/steps.tcl
source flow/top/eco_steps.tcl
source flow/eco1/steps.tcl
package require json

set stage 2_patch
set eco_dir build/vtx_top_eco1
set build_dir $eco_dir
set report_dir $eco_dir/reports
file mkdir $report_dir
reroute_session $stage

read_db build/vtx_top/6_final.odb
# The incremental global route must see every new net and pin, so it starts before the first edit.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file $report_dir/$stage.txt
set report [open $file w]

# The new registers bring their fan-in cones from the patched RTL's synthesis and keep their names.
set handle [open $eco_dir/cones.json]
set cones [json::json2dict [read $handle]]
close $handle

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database keeps a Verilog name's brackets escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the released database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# The nets that carry the same signal as a net: those after its non-inverting buffers.
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Of a signal's nets, the one whose driver lies nearest the point; a port's own net only if it is the
# signal's only net, since every port keeps its buffer.
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [centre $driver] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$best eq ""} {
    if {[llength $nets] == 1} {
      return [lindex $nets 0]
    }
    error "eco: no driven net among [lmap net $nets {$net getName}]"
  }
  return $nearest
}

# the patch's cells
# A synthesized buffer only repeats a signal, so its loads take its input net, and repair buffers
# where the layout needs it. Flops become their scan twins, as the floorplan swaps them.
set cells [dict create]
set alias [dict create]
foreach cell [dict get $cones cells] {
  set master [dict get $cell master]
  if {[string match BUF* $master]} {
    dict set alias [dict get $cell pins Y] [dict get $cell pins A]
  } else {
    dict set cells [dict get $cell name] $cell
  }
}
proc resolve {net} {
  global alias
  while {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  return $net
}

set new_insts {}
set new_nets [dict create]
set boundary_loads [dict create]
set flops {}
dict for {name cell} $cells {
  set master [dict get $cell master]
  if {[dict get $cell register]} {
    regsub {^DFFHQNx([123])_} $master {SDFHx\1_} master
    set inst_name [db_name $name]
  } else {
    set inst_name "eco1_[string trim $name _\$]"
  }
  set db_master [$db findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco: $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $db_master $inst_name]
  lappend new_insts $inst
  if {[dict get $cell register]} {
    lappend flops $inst
  }
  dict for {pin synth_net} [dict get $cell pins] {
    set synth_net [resolve $synth_net]
    if {[dict exists $cones boundary $synth_net]} {
      set source [dict get $cones boundary $synth_net]
      if {[dict get $source kind] eq "clock"} {
        continue
      }
      dict lappend boundary_loads $synth_net [list $inst $pin]
      continue
    }
    if {![dict exists $new_nets $synth_net]} {
      set net_name "eco1_net[string trim $synth_net _]"
      regsub -all {[^A-Za-z0-9_]} $net_name _ net_name
      dict set new_nets $synth_net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $new_nets $synth_net]
  }
}
puts $report "cells from the patched synthesis: [llength $new_insts] ([llength $flops] flops),\
  [dict size $alias] buffers taken out"

# read data and SLVERR of a read of 0x5C
# s_axi_rdata[i] takes D | (hit & ~core_reset & peaks_dropped[i]) and s_axi_rresp[1] takes D & ~hit,
# where hit is a read accepted at word address 0x17 (arvalid & arready). The counter reaches the read data
# flops through two gates, where the released counters pass the whole read multiplexer, and the register
# clock reaches those flops later than the core clock reaches the counter: in the first routed patch,
# hold at FF was -13.2 ps there. Two RVT buffers behind each term give the path about 25 ps.
proc port_signal {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "eco: port $name has no net"
  }
  return $net
}

proc new_gate {master name inputs {flavour L}} {
  global db block new_insts
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$flavour] $name]
  lappend new_insts $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output
  return $output
}

set arready_driver ""
foreach iterm [[port_signal s_axi_arready] getITerms] {
  if {[$iterm isOutputSignal]} {
    set arready_driver [$iterm getInst]
  }
}
if {$arready_driver eq "" || ![string match BUF* [[$arready_driver getMaster] getName]]} {
  error "eco: s_axi_arready has no output buffer"
}
set arready [[$arready_driver findITerm A] getNet]
set signals [dict create]
foreach bit {2 3 4 5 6 7} {
  dict set signals araddr$bit [buffered_nets [port_signal "s_axi_araddr\[$bit\]"]]
}
dict set signals arvalid [buffered_nets [port_signal s_axi_arvalid]]
dict set signals arready [buffered_nets $arready]
dict set signals core_reset [buffered_nets [pin_net [find_instance {resets.core_sync.second$_DFF_P_}] QN]]

set rresp_flop [find_instance {s_axi_rresp[1]$_SDFFE_PN0P_}]
set anchor [centre $rresp_flop]
proc signal {name point} {
  global signals
  return [nearest_net [dict get $signals $name] $point]
}
set address_high [new_gate AND4x1 eco1_read_address_high [list A [signal araddr6 $anchor] B [signal araddr4 $anchor] \
  C [signal araddr3 $anchor] D [signal araddr2 $anchor]]]
set address_low [new_gate NOR2x1 eco1_read_address_low [list A [signal araddr7 $anchor] B [signal araddr5 $anchor]]]
set hit [new_gate AND4x1 eco1_read_hit [list A $address_high B $address_low C [signal arvalid $anchor] \
  D [signal arready $anchor]]]
set hit_n [new_gate INVx1 eco1_read_hit_n [list A $hit]]
set select_n [new_gate OR2x2 eco1_read_select_n [list A $hit_n B [signal core_reset $anchor]]]

set changed_flops [list $rresp_flop]
set old_d [pin_net $rresp_flop D]
[$rresp_flop findITerm D] disconnect
set masked [new_gate AND2x2 eco1_rresp_mask [list A $old_d B $hit_n]]
[$rresp_flop findITerm D] connect $masked
set changed_nets [list [$old_d getName]]
for {set bit 0} {$bit < 32} {incr bit} {
  set data_flop [find_instance "s_axi_rdata\[$bit\]\$_SDFFE_PN0P_"]
  set counter_flop [find_instance "counters.peaks_dropped\[$bit\]\$_SDFF_PP0_"]
  set counter_n [pin_net $counter_flop QN]
  set term [new_gate NOR2x1 eco1_rdata_term_$bit [list A $select_n B $counter_n]]
  set term [new_gate BUFx2 eco1_rdata_delay_a_$bit [list A $term] R]
  set term [new_gate BUFx2 eco1_rdata_delay_b_$bit [list A $term] R]
  set old_d [pin_net $data_flop D]
  [$data_flop findITerm D] disconnect
  set merged [new_gate OR2x2 eco1_rdata_merge_$bit [list A $old_d B $term]]
  [$data_flop findITerm D] connect $merged
  lappend changed_flops $data_flop
  lappend changed_nets [$old_d getName]
}
puts $report "read patch: [expr {[llength $new_insts] - [dict size $cells]}] gates on\
  [llength $changed_flops] flops (s_axi_rdata, s_axi_rresp\[1\])"

# start places
# Each new cell starts at the mean of the cells that it connects to, the released ones fixed, and the
# means are taken again until they settle.
set position [dict create]
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

# boundary signals first reach the cone at their source's own net
set boundary_sources [dict create]
dict for {synth_net loads} $boundary_loads {
  set source [dict get $cones boundary $synth_net]
  if {[dict get $source kind] ne "flop"} {
    error "eco: boundary $synth_net is a [dict get $source kind], which this patch does not take"
  }
  set source_inst [find_instance [dict get $source instance]]
  set net [pin_net $source_inst [dict get $source pin]]
  dict set boundary_sources $synth_net [buffered_nets $net]
  foreach load $loads {
    lassign $load inst pin
    [$inst findITerm $pin] connect $net
  }
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $is_new [$other getName]]} {
        if {![dict exists $position [$other getName]]} {
          continue
        }
        lassign [dict get $position [$other getName]] x y
      } else {
        lassign [centre $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill cells give way around each start place, and the placer legalizes the new cells alone.
set core [$block getCoreArea]
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    error "eco: [$inst getName] has no start place"
  }
  lassign [dict get $position [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set fill_removed [remove_fill_near $new_insts 3.0]
puts $report "fill cells taken out: $fill_removed"

legalize_only [lmap inst $new_insts {$inst getName}]

# Loads of a buffered signal take the copy whose driver lies nearest them.
set touched [dict create]
dict for {synth_net loads} $boundary_loads {
  set nets [dict get $boundary_sources $synth_net]
  foreach load $loads {
    lassign $load inst pin
    set net [nearest_net $nets [centre $inst]]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

# clock and scan enable from the nearest released flop of the same clock
set references {}
foreach inst [$block getInsts] {
  if {[regexp {^(counters|peak_finder)\.} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
      && ![dict exists $is_new [$inst getName]]} {
    lappend references $inst
  }
}
proc nearest_inst {insts point} {
  set best ""
  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  return $nearest
}
foreach flop $flops {
  set reference [nearest_inst $references [centre $flop]]
  foreach pin {CLK SE} {
    set net [pin_net $reference $pin]
    set protected [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm $pin] connect $net
    $net setDoNotTouch $protected
    dict set touched [$net getName] 1
  }
}

# The new flops join the chain of the released flop nearest their middle, right after it, in a walk
# from each flop to the nearest one left.
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [centre $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
set after ""
set best ""
foreach inst $references {
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    continue
  }
  set next {}
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set after $inst
    set next_si [lindex $next 0]
  }
}
if {$after eq ""} {
  error "eco: no released flop to splice the chain after"
}
set order {}
set left $flops
set point [centre $after]
while {[llength $left] > 0} {
  set flop [nearest_inst $left $point]
  lappend order $flop
  set left [lsearch -all -inline -not -exact $left $flop]
  set point [centre $flop]
}
set previous [pin_net $after QN]
dict set touched [$previous getName] 1
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [pin_net $flop QN]
}
set next_flop [$next_si getInst]
$next_si disconnect
$next_si connect $previous
puts $report "scan: [llength $order] flops after [$after getName], before [$next_flop getName]"

# every net of a new cell, and the nets that lost a pin, lose their wires and are routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $changed_nets {
  dict set touched $name 1
}
set nets [lsort [dict keys $touched]]
close $report
set freed [reroute_partial $stage flow/eco1/patch.tcl $nets]
check_routed_nets

set report [open $file a]
puts $report "cells added: [llength $new_insts]"
puts $report "nets rerouted: [llength $nets]"
if {[llength $freed] > 0} {
  puts $report "nets rerouted after DRT-1231, in a new session: $freed"
}
puts $report "new cells:"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $report "  [$inst getName] [[$inst getMaster] getName] [format {%.3f %.3f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}
puts $report "nets rerouted:"
foreach name $nets {
  puts $report "  $name"
}
close $report
