# vtx_top slew drivers, mended by threshold flavour on the routed parasitics
source flow/top/setup.tcl

read_db $build_dir/6_3_clock.odb
read_top_libs $slow_only
read_spef $build_dir/6_3_clock.spef
set ::clock_tree_built 1
read_sdc $func_sdc

# The drivers of slew misses move to SLVT, which shares the layout of the other flavours, so no wire moves.
# The limit is 10 ps under the SDC's to leave room for the sign-off's 5% wire derate.
set_max_transition 310 [current_design]
set file $report_dir/6_4_slew.txt
report_check_types -max_slew -violators > $file
set handle [open $file]
set swapped {}
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst getName] in $swapped
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour]} {
      continue
    }
    replace_cell [get_cells [$inst getName]] ${base}SL
    lappend swapped [$inst getName]
    puts "[$inst getName] $master to ${base}SL for the slew at $name"
  }
}
close $handle
report_check_types -max_slew -violators >> $file

# Both 6_3_clock and this stage hold a database whose router patches the extraction dropped, so the next
# stage carries their cell masters back onto the routed database.
set handle [open $build_dir/6_4_masters.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
write_db $build_dir/6_4_slew.odb
