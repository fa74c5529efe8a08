# Netlist side of the scan shift check: flop count, cell models and the harness around the top
# Reads SCAN_TOP, SCAN_NETLISTS, SCAN_CHAINS, SCAN_CLOCKS, SCAN_LEFS, SCAN_MODELS and SCAN_WORK.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set model_dir $platform_dir/verilog/stdcell
set top $::env(SCAN_TOP)
set chains $::env(SCAN_CHAINS)
set work $::env(SCAN_WORK)

# views and netlists
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# modules that the kit's models and the given models define
set kit_files [glob $model_dir/asap7sc7p5t_*_RVT_*.v]
proc module_names {files} {
  set names {}
  foreach file $files {
    set channel [open $file]
    foreach {all name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $channel]] {
      dict set names $name 1
    }
    close $channel
  }
  return $names
}
set kit_modules [module_names $kit_files]
set given_modules [module_names $::env(SCAN_MODELS)]

# Flops of every flavour, and latches, which can sit on no chain. The design is flat after linking, so a
# hardened block's flops count once for every instance.
set flops 0
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr used [$master getName]
  if {[regexp {^(SDF[HL]|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    incr flops
  }
}

# LVT and SLVT cells take the RVT model of the same name, since the kit ships models in RVT only
set cells [open $work/scan_cells.v w]
puts $cells "// written by tests/own/scan_netlist.tcl"
puts $cells "`timescale 1ns/1ps"
set missing {}
foreach name [lsort [dict keys $used]] {
  if {[dict exists $kit_modules $name] || [dict exists $given_modules $name]} {
    continue
  }
  set master [[ord::get_db] findMaster $name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_R} twin
  if {[dict exists $kit_modules $twin]} {
    set ports {}
    set connections {}
    foreach {pin direction} $pins {
      lappend ports "$direction $pin"
      lappend connections ".$pin\($pin\)"
    }
    puts $cells "module $name ([join $ports {, }]);"
    puts $cells "  $twin model ([join $connections {, }]);"
    puts $cells "endmodule"
  } elseif {[llength $pins] == 0} {
    puts $cells "module $name;"
    puts $cells "endmodule"
  } else {
    lappend missing $name
  }
}

# Every flop and latch also gets a copy with 10 ps from clock to output, which the netlists given to the
# simulator name instead. The kit's models switch in zero time, so a flop clocked a few buffers later
# than its chain neighbour took that neighbour's new value in the same edge, and a chain read one flop short.
set delayed [open $work/scan_delayed.txt w]
foreach name [lsort [dict keys $used]] {
  if {![regexp {^(SDF[HL]|DFF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  regsub {_ASAP7_75t_[A-Z]+$} $name {_ASAP7_75t_R} twin
  if {![dict exists $kit_modules $twin]} {
    lappend missing $name
    continue
  }
  set master [[ord::get_db] findMaster $name]
  set ports {}
  set connections {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    lappend ports "$direction $pin"
    if {$direction eq "output"} {
      lappend outputs $pin
      lappend connections ".$pin\(${pin}_model\)"
    } else {
      lappend connections ".$pin\($pin\)"
    }
  }
  puts $cells "module ${name}_delayed ([join $ports {, }]);"
  foreach pin $outputs {
    puts $cells "  wire ${pin}_model;"
    puts $cells "  assign #0.01 $pin = ${pin}_model;"
  }
  puts $cells "  $twin model ([join $connections {, }]);"
  puts $cells "endmodule"
  puts $delayed $name
}
close $delayed
close $cells
if {[llength $missing] > 0} {
  error "no simulation model for [join $missing {, }]"
}

# top ports by name and width
set widths {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
    set index [expr {$index + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
    dict set widths $name $index
  }
  dict set directions $name [$bterm getIoType]
}
foreach port {scan_en test_mode scan_in scan_out} {
  if {![dict exists $widths $port]} {
    error "$top has no port $port"
  }
}
foreach port {scan_in scan_out} {
  if {[dict get $widths $port] != $chains} {
    error "$top has [dict get $widths $port] bits of $port, not $chains"
  }
}

# harness: scan mode, every clock on the shift clock, other inputs low
set clocks {}
set connections {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set bits [expr {max($width, 1)}]
  if {[dict get $directions $name] ne "INPUT"} {
    if {$name eq "scan_out"} {
      lappend connections ".scan_out(scan_out)"
    } else {
      lappend connections ".$name\(\)"
    }
  } elseif {$name in $::env(SCAN_CLOCKS)} {
    lappend clocks $name
    lappend connections ".$name\(clock\)"
  } elseif {$name in {scan_en test_mode}} {
    lappend connections ".$name\(1'b1\)"
  } elseif {$name eq "scan_in"} {
    lappend connections ".scan_in(scan_in)"
  } else {
    lappend connections ".$name\($bits'b0\)"
  }
}
if {[llength $clocks] == 0} {
  error "$top has none of the clock ports $::env(SCAN_CLOCKS)"
}

set harness [open $work/scan_dut.sv w]
puts $harness "// written by tests/own/scan_netlist.tcl"
puts $harness "module scan_dut (input logic clock, input logic \[$chains-1:0\] scan_in, output logic \[$chains-1:0\] scan_out);"
puts $harness "  $top dut ([join $connections {, }]);"
puts $harness "endmodule"
close $harness

set counts [open $work/scan_counts.txt w]
puts $counts "flops $flops"
puts $counts "clocks $clocks"
close $counts
puts "scan netlist: $top, [llength [$block getInsts]] instances, $flops flops, clocks $clocks"
