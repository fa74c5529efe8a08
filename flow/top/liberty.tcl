# vtx_top timing view of one corner (TOP_CORNER slow, typical or fast), each in a session of its own
# because a session with several corners gives every view the slow clock-to-output
source flow/top/setup.tcl
set view_dir build/views

set corner $::env(TOP_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/6_final.odb
read_top_libs [list $corner $process]
read_spef $build_dir/6_final.spef

# the functional constraints without their port driver and output load
set ::clock_tree_built 1
source flow/common/timing_view.tcl
read_sdc_for_view $func_sdc

file mkdir $view_dir
set register_inputs [get_ports -filter "direction == input && full_name != s_axi_aclk" {s_axi_* scan_in[71]}]
set register_names [lmap port $register_inputs { get_full_name $port }]
set core_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name ni [list clk s_axi_aclk {*}$register_names]} {
    lappend core_inputs $port
  }
}
write_view $view_dir/vtx_top_$corner.lib vtx_top_$corner vtx_top [get_ports {clk s_axi_aclk}] \
  [dict create clk $core_inputs axi_clk $register_inputs]

# write_timing_model's clock tree paths of the top do not bound the arrivals at the clock's sinks: in top
# run 39 at FF it wrote 311.1 ps early and 175.9 ps late for clk, where the top's own registers see 295.6 to
# 362.8 ps and the tiles' clock pins 156.1 to 184.7 ps ahead of the tiles' own trees (148.5 to 177.7 ps).
# Each clock's paths are therefore set to the earliest and the latest arrival, at nominal delay from an
# ideal edge at the clock port, over its sinks: the clock pins of registers and SRAMs, and the tiles'
# clock pins plus the tile view's own clock tree path.
# The lines of a Liberty file and, for each value of a clock tree path of the named pin, its line's index,
# its type (min or max), its edge and the value.
proc clock_tree_path_lines {file pin} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set current ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
      set type ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {[regexp {timing_type :} $line]} {
      set type ""
    } elseif {[regexp {(cell_rise|cell_fall)\(} $line -> table]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    } elseif {$current eq $pin && $type ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      lappend found [list $index $type $edge $value]
    }
    incr index
  }
  if {[llength $found] != 4} {
    error "$file: pin $pin has [llength $found] clock tree path values, 4 expected"
  }
  return [list $lines $found]
}

proc library_clock_tree_paths {file pin} {
  set paths {}
  foreach entry [lindex [clock_tree_path_lines $file $pin] 1] {
    lassign $entry index type edge value
    dict set paths $type $edge $value
  }
  return $paths
}

proc set_library_clock_tree_paths {file pin paths} {
  lassign [clock_tree_path_lines $file $pin] lines found
  foreach entry $found {
    lassign $entry index type edge value
    regexp {^(\s*values\(")[-0-9.]+("\).*)$} [lindex $lines $index] -> head tail
    lset lines $index [format "%s%.5f%s" $head [dict get $paths $type $edge] $tail]
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

unset_timing_derate
set_input_transition 0 [get_ports {clk s_axi_aclk}]
set channel [open $func_sdc]
set sdc_text [read $channel]
close $channel
set tile_paths [library_clock_tree_paths $build_dir/tile/vtx_tile_$corner.lib clk]
foreach {port clock} {clk clk s_axi_aclk axi_clk} {
  if {[lsearch -exact [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}] $port] < 0} {
    error "clock $clock is not defined on port $port"
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match vtx_tile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin 0
    }
  }
  foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    if {[lsearch -exact [lmap sink [dict keys $sinks] {get_full_name $sink}] [get_full_name $pin]] < 0} {
      lappend sinks $pin 0
    }
  }
  foreach inst [get_cells -filter "ref_name == vtx_tile" *] {
    lappend sinks [get_pins [get_full_name $inst]/clk] 1
  }
  # Arrivals count from the clock's edges, so the falling edge's from half a period: the SDC gives neither
  # clock a waveform of its own (OpenSTA has no property for it).
  if {[regexp -- {-waveform|-edges|-duty_cycle|-invert} $sdc_text]} {
    error "$func_sdc shapes a clock's waveform, so its falling edge is not at half a period"
  }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set edges [dict create min [dict create rise 0.0 fall $half] max [dict create rise 0.0 fall $half]]
  set paths {}
  set counted 0
  foreach {pin in_tile} $sinks {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} {
      continue
    }
    incr counted
    foreach edge {rise fall} {
      foreach type {min max} {
        set arrival [expr {[get_property $pin arrival_${type}_$edge] - [dict get $edges $type $edge]}]
        if {$in_tile} {
          set arrival [expr {$arrival + [dict get $tile_paths $type $edge]}]
        }
        if {![dict exists $paths $type $edge]
            || ($type eq "min" ? $arrival < [dict get $paths $type $edge] : $arrival > [dict get $paths $type $edge])} {
          dict set paths $type $edge $arrival
        }
      }
    }
  }
  if {$counted == 0} {
    error "clock $clock on $port reaches no sink"
  }
  set written [library_clock_tree_paths $view_dir/vtx_top_$corner.lib $port]
  foreach type {min max} {
    puts [format "clock tree path of %s (%s, %d sinks), %s: %.1f / %.1f ps rise / fall, written %.1f / %.1f ps" \
      $port $clock $counted $type [dict get $paths $type rise] [dict get $paths $type fall] \
      [dict get $written $type rise] [dict get $written $type fall]]
  }
  set_library_clock_tree_paths $view_dir/vtx_top_$corner.lib $port $paths
}

write_min_view $view_dir/vtx_top_$corner.lib $view_dir/vtx_top_${corner}_min.lib
mark_generated $view_dir/vtx_top_$corner.lib \
  "/* Generated by flow/top/liberty.tcl (make views) from the routed top at $process. Do not edit. */"
mark_generated $view_dir/vtx_top_${corner}_min.lib \
  "/* Generated by flow/top/liberty.tcl (make views) from the routed top at $process. For hold, read with read_liberty -min. Do not edit. */"
