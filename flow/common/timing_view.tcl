# Reads an SDC without its port drivers and output loads. write_timing_model would add the driver into every
# arc (about 25 ps) and count the SDC's output load under every load of a clock-to-output table (4 fF, 14 ps
# behind a BUFx2 at SS), on top of the driver and load that the level above applies itself.
proc read_sdc_for_view {file} {
  set channel [open $file]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  regsub -all -line {^set_load .*\[all_outputs\].*$} $constraints {} constraints
  uplevel #0 $constraints
}

# Puts a first line on a written view that names its generator, as a comment in the view's own syntax.
proc mark_generated {file comment} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel "$comment\n$text"
  close $channel
}

# Writes the timing view of the loaded level and corner. write_timing_model times the level from an ideal
# clock edge, while a tile's clock pin sees 35 to 60 ps of transition in the top (11 to 15 ps more insertion
# at SS), and it gives each check one value for an ideal data edge, while tile inputs see up to 180 ps. So
# the model is written once for each clock transition, the clock-to-output tables get the clock's
# transition as their first index, and each check becomes a table over the clock's and the data's transition.
# The data's part is the change of the input's worst slack with its transition, from an ideal clock edge.
#
# write_timing_model also leaves set_timing_derate out, so its checks hold the paths behind an input at
# nominal delay, while the level above and flat timing derate them. Each check is therefore moved by the
# slack that the derates take from the input. The delay arcs stay as written, since the level above derates
# them itself. The clock tree paths stay at an ideal clock edge, as the top's tree reads them.
set view_clock_slews {0 25 50 100 200}
set view_data_slews {0 25 50 100 200 400}

proc write_view {file library cell clock_ports inputs_of_clock} {
  global view_clock_slews view_data_slews

  # one model for each clock transition
  set models {}
  foreach slew $view_clock_slews {
    set_input_transition $slew $clock_ports
    write_timing_model -library_name $library -cell_name $cell $file.clock_$slew
    lappend models $file.clock_$slew
  }
  set_input_transition 0 $clock_ports

  set ports {}
  dict for {clock inputs} $inputs_of_clock {
    foreach port $inputs {
      set_input_delay 0 -clock [get_clocks $clock] $port
      lappend ports [get_full_name $port]
    }
  }

  # worst slack from each input, derated with an ideal edge, then nominal at each transition
  set slacks {}
  foreach port $ports {
    dict set slacks $port derated [input_slacks $port]
  }
  unset_timing_derate
  foreach port $ports {
    foreach slew $view_data_slews {
      set_input_transition $slew [get_ports $port]
      dict set slacks $port $slew [input_slacks $port]
    }
    set_input_transition 0 [get_ports $port]
  }

  # check shifts, by input, check and data transition
  set shifts {}
  set largest {setup 0.0 hold 0.0}
  dict for {port figures} $slacks {
    foreach check {setup hold} {
      set nominal [dict get $figures [lindex $view_data_slews 0] $check]
      set derated [dict get $figures derated $check]
      if {$nominal eq "" || $derated eq ""} {
        continue
      }
      set own [expr {$nominal - $derated}]
      dict set largest $check [expr {max([dict get $largest $check], $own)}]
      set row {}
      foreach slew $view_data_slews {
        set slack [dict get $figures $slew $check]
        lappend row [expr {$own + ($slack eq "" ? 0.0 : $nominal - $slack)}]
      }
      dict set shifts $port ${check}_rising $row
    }
  }

  merge_models $models $file $shifts
  foreach model $models {
    file delete $model
  }
  puts [format "view: %d clock transitions, checks of %d inputs over %d data transitions, own variation up to %.1f ps (setup) and %.1f ps (hold)" \
    [llength $view_clock_slews] [dict size $shifts] [llength $view_data_slews] [dict get $largest setup] [dict get $largest hold]]
}

# worst setup and hold slack from an input, in ps, or empty where it has no path
proc input_slacks {port} {
  set result {}
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set result $check $worst
  }
  return $result
}

# Joins the models of each clock transition into one view. Every line but the tables' values must be the
# same in all models.
proc merge_models {models file shifts} {
  global view_clock_slews view_data_slews
  set texts {}
  foreach model $models {
    set channel [open $model]
    lappend texts [split [read $channel] \n]
    close $channel
  }
  set count [llength [lindex $texts 0]]
  foreach lines $texts {
    if {[llength $lines] != $count} {
      error "merge_models: the models of the clock transitions differ in length"
    }
  }
  set clock_index [join [lmap slew $view_clock_slews { format %.5f $slew }] ", "]
  set data_index [join [lmap slew $view_data_slews { format %.5f $slew }] ", "]

  set output {}
  set pin ""
  set type ""
  set table ""
  set templates 0
  for {set number 0} {$number < $count} {incr number} {
    set line [lindex $texts 0 $number]
    set values [lmap lines $texts { lindex $lines $number }]
    set varies [expr {[llength [lsort -unique $values]] > 1}]
    if {!$templates && [regexp {^\s*lu_table_template} $line]} {
      lappend output "  lu_table_template(clock_load) \{" \
        "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" \
        "    index_1(\"$clock_index\");" \
        "    index_2(\"1.00000, 2.00000\");" \
        "  \}" \
        "  lu_table_template(clock_data) \{" \
        "    variable_1 : related_pin_transition;" \
        "    variable_2 : constrained_pin_transition;" \
        "    index_1(\"$clock_index\");" \
        "    index_2(\"$data_index\");" \
        "  \}"
      set templates 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    }

    # clock-to-output: load tables become clock transition by load
    if {$type eq "rising_edge" && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\) \{$} $line -> indent table]} {
      lappend output "$indent$table\(clock_load\) \{"
      continue
    }
    if {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*)index_1\((.*)\);$} $line -> indent loads]} {
      if {$varies} {
        error "merge_models: the load index of $pin differs between the models"
      }
      lappend output "${indent}index_1(\"$clock_index\");" "${indent}index_2($loads);"
      continue
    }
    if {$type eq "rising_edge" && $table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set rows {}
      foreach value $values {
        if {![regexp {^\s*values\(("[^"]+")\);$} $value -> row]} {
          error "merge_models: $pin $table has no single row of values: $value"
        }
        lappend rows $row
      }
      lappend output "${indent}values([join $rows {, }]);"
      set table ""
      continue
    }

    # checks: one value becomes clock transition by data transition
    if {[dict exists $shifts $pin $type] && [regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\) \{$} $line -> indent table]} {
      lappend output "$indent$table\(clock_data\) \{"
      continue
    }
    if {[dict exists $shifts $pin $type] && $table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set rows {}
      foreach value $values {
        if {![regexp {^\s*values\("(-?[0-9.]+)"\);$} $value -> base]} {
          error "merge_models: $pin $type has no single value: $value"
        }
        lappend rows "\"[join [lmap shift [dict get $shifts $pin $type] { format %.5f [expr {$base + $shift}] }] {, }]\""
      }
      lappend output "${indent}index_1(\"$clock_index\");" "${indent}index_2(\"$data_index\");" \
        "${indent}values([join $rows {, }]);"
      set table ""
      continue
    }

    # The clock tree paths keep the ideal edge's value. Nothing else may differ.
    if {$varies && !($type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*values\(} $line])} {
      error "merge_models: line [expr {$number + 1}] differs between the models: $line"
    }
    lappend output $line
  }
  if {!$templates} {
    error "merge_models: the models have no table template"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output \n]
  close $channel
}

# Writes a second view of the corner for hold, which a level above reads with read_liberty -min. In OpenSTA a
# view holds one arc between two pins, and write_timing_model writes each clock-to-output arc from the
# longest path, which a level above then times hold with too: the top's AXI4-Lite ready outputs read hold
# up to 126 ps better through the view than in the routed top. In this view each such arc is moved earlier
# by the difference between the output's longest and shortest path, rise and fall apart, at every load and
# clock transition of its table. The difference is taken on nominal delays, as write_timing_model uses them,
# in the session's time unit (ps from the cell libraries, as in the view). Everything else is the view as
# written, under the library name NAME_min.
proc write_min_view {file min_file} {
  unset_timing_derate
  set shifts {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      if {[llength [get_property $clock sources]] != 1} {
        continue
      }
      set source [get_name [get_property $clock sources]]
      foreach edge {rise fall} {
        set arrival {}
        foreach side {max min} {
          # Paths from the clock's input ports belong to the model's combinational arcs, and a path delay
          # exception puts them in a group of their own, so only register paths count here.
          foreach path [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1] {
            if {[[get_property $path startpoint] is_top_level_port]} {
              continue
            }
            set time [get_property [lindex [get_property $path points] end] arrival]
            if {![dict exists $arrival $side]
                || ($side eq "max" ? $time > [dict get $arrival $side] : $time < [dict get $arrival $side])} {
              dict set arrival $side $time
            }
          }
        }
        if {[dict size $arrival] == 2} {
          dict set shifts $name $source $edge [expr {[dict get $arrival max] - [dict get $arrival min]}]
        }
      }
    }
  }

  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set pin ""
  set group {}
  set depth 0
  set moved 0
  set largest 0.0
  set renamed 0
  foreach line $lines {
    if {!$renamed && [regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head library tail]} {
      set line "$head${library}_min$tail"
      set renamed 1
    }
    if {$depth == 0} {
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set depth 1
        set group [list $line]
      } else {
        lappend output $line
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    if {![regexp {timing_type : rising_edge;} $text] || ![regexp {related_pin : "([^"]+)";} $text -> related]} {
      lappend output {*}$group
      continue
    }
    if {![dict exists $shifts $pin $related]} {
      error "write_min_view: no register path from $related to $pin for its clock-to-output arc"
    }
    set table ""
    foreach entry $group {
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table]} {
      } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\()(.*)(\);)$} $entry -> head rows tail]} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $shifts $pin $related $edge]} {
          error "write_min_view: no $edge path from $related to $pin"
        }
        set shift [dict get $shifts $pin $related $edge]
        set moved_rows {}
        foreach {- row} [regexp -all -inline {"([^"]+)"} $rows] {
          lappend moved_rows "\"[join [lmap value [split $row ,] { format %.5f [expr {[string trim $value] - $shift}] }] ,]\""
        }
        if {[llength $moved_rows] == 0} {
          error "write_min_view: $pin $table has no values: $entry"
        }
        set entry "$head[join $moved_rows {, }]$tail"
        set largest [expr {max($largest, $shift)}]
      }
      lappend output $entry
    }
    incr moved
  }
  if {$depth != 0 || !$renamed} {
    error "write_min_view: $file is cut short or names no library"
  }
  set channel [open $min_file w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts [format "min view: %d clock-to-output arcs moved earlier, by up to %.1f ps" $moved $largest]
}
