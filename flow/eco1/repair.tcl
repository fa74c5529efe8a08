# vtx_top ECO 1: slew, setup and hold of the patch
source flow/top/setup.tcl
source flow/top/steps.tcl
source flow/top/eco_steps.tcl
source flow/eco1/steps.tcl
source flow/eco1/reroute.tcl

set stage 3_repair
set eco_dir build/vtx_top_eco1
set top_dir $build_dir
set build_dir $eco_dir
set report_dir $eco_dir/reports
reroute_session $stage

# the tile's Liberty comes from the released top's build
read_db $eco_dir/2_patch.odb
set build_dir $top_dir
read_top_libs $slow_fast
set build_dir $eco_dir

foreach corner [dict keys $slow_fast] {
  read_spef -corner $corner $eco_dir/2_patch.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_fanout $max_fanout [current_design]
set_flow_dont_use

# Only the patch's own cells and nets may change, so the repair works from the patch report's list.
set block [ord::get_db_block]
set patch_cells [dict create]
set handle [open $report_dir/2_patch.txt]
set listing 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "new cells:"} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+) \S+ } $line -> name]} {
    dict set patch_cells $name 1
  } elseif {$listing} {
    set listing 0
  }
}
close $handle
if {[dict size $patch_cells] == 0} {
  error "repair: no new cell listed in $report_dir/2_patch.txt"
}

set file $report_dir/$stage.txt
set report [open $file w]
puts $report "before the repair ([dict size $patch_cells] patch cells)"
close $report
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_check_types -max_slew -max_capacitance -violators >> $file
report_checks -path_delay max -through [get_pins eco1_*/*] -scenes slow -format end -group_path_count 5 >> $file
report_checks -path_delay min -through [get_pins eco1_*/*] -scenes fast -format end -group_path_count 5 >> $file

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold: a delay buffer goes in front of the patch's own input nearest the endpoint of each path short of
# hold, on the patch's side of the path only, and the paths are timed again with it.
set hold_margin 0.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend endpoints $path
  }
  if {[llength $endpoints] == 0} {
    break
  }
  foreach path $endpoints {
    set target ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "input" && [dict exists $patch_cells [$inst getName]]} {
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {[string match eco1_* [$net getName]]} {
          set target [list $inst [get_property $pin lib_pin_name] $net]
        }
      }
    }
    if {$target eq "" && [get_property $path slack] < 0} {
      error "repair: hold miss at [get_full_name [get_property $path endpoint]] with no patch net on its path"
    }
    if {$target eq ""} {
      continue
    }
    lassign $target inst pin net
    set name eco1_hold_$added
    set buffer [odb::dbInst_create $block $hold_buffer $name]
    set output [odb::dbNet_create $block ${name}_y]
    [$inst findITerm $pin] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$inst findITerm $pin] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set patch_cells $name 1
    incr added
  }
}
set report [open $file a]
puts $report "hold buffers: $added in $round rounds"
close $report
report_worst_slack -min >> $file

# what the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set report [open $file a]
puts $report "after the repair: [llength $changed] cells added or resized"
foreach inst $changed {
  set name [$inst getName]
  puts $report "  $name [expr {[dict exists $before $name] ? "[dict get $before $name] -> " : ""}][[$inst getMaster] getName]"
}
close $report

if {[llength $changed] == 0} {
  write_db $build_dir/$stage.odb
} else {

  # The incremental global route starts after the timing queries and takes a net as changed when one of
  # its cells moves, so the new buffers move by a site and back under it as well as being legalized.
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  touch_cells $changed
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }

  # fill gives way around the changed cells, which are legalized alone
  remove_fill_near $changed 3.0
  legalize_only [lmap inst $changed {$inst getName}]

  set guided [reroute_new_session $stage flow/eco1/repair.tcl [lsort [dict keys $nets]]]
  set report [open $file a]
  puts $report "nets rerouted: [dict size $nets], $guided of them guided over their pins"
  close $report
}
