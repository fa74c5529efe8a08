# vtx_top ECO on the routed database: slew and hold, timed with parasitics extracted as at sign-off
source flow/top/setup.tcl
source flow/top/steps.tcl
source flow/top/eco_steps.tcl

read_db $build_dir/6_0_clock.odb
read_top_libs $slow_fast
foreach corner [dict keys $slow_fast] {
  read_spef -corner $corner $build_dir/6_0_clock.spef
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

# insert_buffer legalizes the new cell and stops with SIGFPE unless the placer has its rows, so the
# placer runs once here with every cell locked.
legalize_only {}

# the link row's delay buffers that 6_0_clock counted out
set handle [open $build_dir/6_0_clock_removed.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    remove_clock_buffer $name
    puts "eco: $name taken out of the link row's branch"
  }
}
close $handle

# BUFx12f for a buffer, SDFHx3 for a flop, in the same flavour
proc stronger_driver {name} {
  set master [get_property [get_cells $name] ref_name]
  if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} {
    puts "eco: slew driver $name $master is a clock driver, left as it is"
    return 0
  }
  if {[regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_([A-Z]+)$} $master -> flavour] && ![string match BUFx12f* $master]} {
    replace_cell [get_cells $name] BUFx12f_ASAP7_75t_$flavour
  } elseif {[regexp {^SDFHx[12]_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    replace_cell [get_cells $name] SDFHx3_ASAP7_75t_$flavour
  } else {
    return 0
  }
  puts "eco: slew driver $name $master"
  return 1
}

proc instance_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# slew
# On the routed parasitics repair_design found the slew misses and changed nothing, so they are mended here,
# against a limit 20% under the Liberty's because the reroute below can put a net on other layers (in run
# 26 one 117 um net came back with 45% more resistance). A load more than 40 um from its driver is bound by
# the wire and gets a buffer halfway, with a stronger driver for the near half. A nearer one gets a
# stronger driver, in up to three rounds.
set_max_transition 256 [current_design]
set dbu [$block getDbUnitsPerMicron]
set far_loads [dict create]
for {set round 0} {$round < 4} {incr round} {
  set file $report_dir/6_1_eco_slew.txt
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set drivers {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lassign [instance_centre $driver] x y
      lassign [instance_centre $pin] load_x load_y
      # the last round leaves every remaining miss to a buffer
      if {$round == 3 || abs($x - $load_x) + abs($y - $load_y) > 40 * $dbu} {
        dict set far_loads $name [get_full_name $net]
        continue
      }
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  close $handle
  if {$round == 3} {
    break
  }
  set resized 0
  foreach name [dict keys $drivers] {
    incr resized [stronger_driver $name]
  }
  if {$resized == 0} {
    set round 2
  }
}
set late_loads [dict create]
dict for {name net} $far_loads {
  dict lappend late_loads $net $name
}

set inserted 0
dict for {net pins} $late_loads {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1 || [[sta::sta_to_db_inst [get_cells -of_objects $driver]] isDoNotTouch]} {
    puts "eco: slew on $net left as it is"
    continue
  }
  lassign [instance_centre $driver] x y
  set load_x 0.0
  set load_y 0.0
  foreach pin $pins {
    lassign [instance_centre $pin] pin_x pin_y
    set load_x [expr {$load_x + $pin_x / [llength $pins]}]
    set load_y [expr {$load_y + $pin_y / [llength $pins]}]
  }
  # the driver takes the near half of the wire
  stronger_driver [get_full_name [get_cells -of_objects $driver]]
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
    lappend changed $name
  }
}
legalize_only $changed

reroute_and_fill $report_dir/6_1_eco_drc.rpt
write_db $build_dir/6_1_eco.odb
