# vtx_top routed database with the cell masters that 6_3_clock and 6_4_slew chose
source flow/top/setup.tcl

# 6_2_markers still holds the router's patches. Its nets are renamed as in 6_3_clock, where a net that has
# an instance's name took a suffix.
read_db $build_dir/6_2_markers.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

set db [ord::get_db]
set changed 0
set handle [open $build_dir/6_4_masters.txt]
while {[gets $handle line] >= 0} {
  # names hold backslashes, so the line is cut at its last space rather than read as a list
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set master [string range $line [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of 6_4_slew is not in 6_2_markers"
  }
  if {[[$inst getMaster] getName] eq $master} {
    continue
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [$db findMaster $master]]} {
    error "$name cannot take $master"
  }
  $inst setDoNotTouch $protected
  incr changed
}
close $handle
puts "$changed cells take the master of 6_4_slew"
write_db $build_dir/6_5_masters.odb
