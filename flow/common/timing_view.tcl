# Reads an SDC without its port drivers. write_timing_model would add a driver into every arc (about
# 25 ps), on top of the driver that the level above applies itself.
proc read_sdc_without_driver {file} {
  set channel [open $file]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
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

# Moves each input's setup and hold values by the variation inside the level. write_timing_model leaves
# set_timing_derate out (the tile's slow view is the same file with and without the derates), so its check
# arcs held the paths behind an input at nominal delay, while the level above and flat timing derate them.
# The top then read tile-to-tile paths up to 45 ps (setup) and 60 ps (hold) better than flat timing did.
# Each input is shifted by the slack that the derates take from it with an ideal launch. The delay arcs
# stay as written, since the level above derates them itself.
proc add_own_variation {file inputs_of_clock} {
  set ports {}
  dict for {clock inputs} $inputs_of_clock {
    foreach port $inputs {
      set_input_delay 0 -clock [get_clocks $clock] $port
      lappend ports [get_full_name $port]
    }
  }

  # worst slack from each input, derated and nominal
  set slacks {}
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
    }
    foreach port $ports {
      foreach {check side} {setup max hold min} {
        set worst {}
        foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] {
          set slack [expr {[$end slack] * 1e12}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set slacks $port $check $derated $worst
      }
    }
  }
  set shifts {}
  dict for {port checks} $slacks {
    dict for {check values} $checks {
      set derated [dict get $values 1]
      set nominal [dict get $values 0]
      if {$derated ne "" && $nominal ne ""} {
        dict set shifts $port ${check}_rising [expr {$nominal - $derated}]
      }
    }
  }

  # Liberty text, one scalar value at a time
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set type ""
  set moved 0
  set largest {setup 0.0 hold 0.0}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[dict exists $shifts $pin $type] && [regexp {^\s*values\(} $line]} {
      if {![regexp {^(\s*values\(")(-?[0-9.]+)("\);.*)$} $line -> head value tail]} {
        error "add_own_variation: $pin has a $type table, not one value: $line"
      }
      set shift [dict get $shifts $pin $type]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr moved
      set check [lindex [split $type _] 0]
      dict set largest $check [expr {max([dict get $largest $check], $shift)}]
    }
    lappend output $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts [format "own variation: %d check values of %d inputs moved, by up to %.1f ps (setup) and %.1f ps (hold)" \
    $moved [dict size $shifts] [dict get $largest setup] [dict get $largest hold]]
}

# Writes a second view of the corner for hold, which a level above reads with read_liberty -min. In OpenSTA a
# view holds one arc between two pins, and write_timing_model writes each clock-to-output arc from the
# longest path, which a level above then times hold with too: the top's AXI4-Lite ready outputs read hold
# up to 126 ps better through the view than in the routed top. In this view each such arc is moved earlier
# by the difference between the output's longest and shortest path at the SDC's output load, rise and fall
# apart, on nominal delays as write_timing_model uses them, in the session's time unit (ps from the cell
# libraries, as in the view). Everything else is the view as written, under the library name NAME_min.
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
          set path [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
          if {[llength $path] == 1} {
            dict set arrival $side [get_property [lindex [get_property $path points] end] arrival]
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
    if {![regexp {timing_type : rising_edge;} $text] || ![regexp {related_pin : "([^"]+)";} $text -> related]
        || ![dict exists $shifts $pin $related]} {
      lappend output {*}$group
      continue
    }
    set table ""
    foreach entry $group {
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table]} {
      } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $entry -> head values tail]} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        if {![dict exists $shifts $pin $related $edge]} {
          error "write_min_view: no $edge path from $related to $pin"
        }
        set shift [dict get $shifts $pin $related $edge]
        set entry "$head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $shift}] }] ,]$tail"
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
