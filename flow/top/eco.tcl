# vtx_top ECO on the routed database: slew and hold, timed with parasitics extracted as at sign-off
source flow/top/setup.tcl
source flow/top/steps.tcl

read_db $build_dir/6_route.odb
read_top_libs $slow_fast
foreach corner [dict keys $slow_fast] {
  read_spef -corner $corner $build_dir/6_route.spef
}

# The port budgets count from the mean register arrival when the SDC is read, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use
protect_clock_nets
set file $report_dir/6_1_eco.txt
report_worst_slack -max > $file
report_worst_slack -min >> $file
report_check_types -max_slew -max_capacitance >> $file

# cells and places before the edit
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# slew
# On the routed parasitics repair_design found the slew misses and changed nothing, so the buffers and
# flops that drive them are resized here, against a limit 10% under the Liberty's to leave room for the
# reroute.
set_max_transition 288 [current_design]
for {set round 0} {$round < 3} {incr round} {
  set file $report_dir/6_1_eco_slew.txt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set drivers {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $handle
  set resized 0
  foreach name [dict keys $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} {
      puts "eco: slew driver $name $master is a clock driver, left as it is"
      continue
    }
    if {[regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> flavour] && ![string match BUFx12f* $master]} {
      replace_cell [get_cells $name] BUFx12f_ASAP7_75t_$flavour
      incr resized
    } elseif {[regexp {^SDFHx[12]_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
      replace_cell [get_cells $name] SDFHx3_ASAP7_75t_$flavour
      incr resized
    }
    puts "eco: slew driver $name $master"
  }
  if {$resized == 0} {
    break
  }
}

# A miss that resizing leaves is bound by the wire. A buffer halfway between the driver and the late loads
# takes those loads, which halves the wire that each side drives.
set file $report_dir/6_1_eco_slew_left.txt
report_check_types -max_slew -violators > $file
set handle [open $file]
set late_loads [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    set pin [get_pins -quiet $pin]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      dict lappend late_loads [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
}
close $handle
# insert_buffer legalizes the new cell and stops with SIGFPE unless the placer has its rows, so the
# placer runs once here with every cell locked.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set inserted 0
dict for {net pins} $late_loads {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_inst [get_cells -of_objects $driver]] isDoNotTouch]} {
    puts "eco: slew on $net left as it is"
    continue
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set load_x 0.0
  set load_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net]]
  puts "eco: [$buffer getName] at $location for [llength $pins] loads of $net"
  incr inserted
}

# hold, with the scan pins free as in the flow
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells may move, so that the other nets keep guides that fit their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $before $name] ne [$inst getMaster]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every signal net loses its wires and keeps its guide, as in the tile's ECO, since a partial reroute can
# stop on a pin without an access point on a net that kept its wires.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set fill_masters {}
foreach flavour $threshold_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement

detailed_route -output_drc $report_dir/6_1_eco_drc.rpt -droute_end_iter 64
write_db $build_dir/6_1_eco.odb
