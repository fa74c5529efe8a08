# Cells, pins and nets of a routed database, for flow/power_breakdown/power_breakdown.py
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(POWER_CONNECTIVITY) w]

# ports
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$port getName] [$port getIoType] [[$port getNet] getName]] \t]
}

# cells and their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $out [join [list cell [$inst getName] [$master getName] [format %.6f $area]] \t]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list pin [$inst getName] [[$pin getMTerm] getName] [$pin getIoType] [$net getName]] \t]
  }
}

close $out
puts "connectivity: [llength [$block getInsts]] cells"
