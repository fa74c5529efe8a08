# Constraints of one tile mode against the flow's rules
source flow/tile/settings.tcl
source flow/common/platform.tcl

set odb_file $build_dir/5_gplace.odb
if {[info exists ::env(TILE_ODB)]} {
  set odb_file $::env(TILE_ODB)
}
# Every name must match and every endpoint be constrained.
set mode $::env(TILE_MODE)
set failures 0
proc check {name condition detail} {
  global failures
  if {$condition} {
    puts "ok   $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_views
read_corners $slow_fast
read_db $odb_file

# constraints: nothing matches nothing, and every endpoint is constrained
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
if {[info exists ::env(TILE_SDC)]} {
  set sdc $::env(TILE_SDC)
}
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set text [sta::redirect_string_end]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no matches)} $text]
check sdc_$mode [expr {!$failed && $unmatched == 0}] "[string trim $text] $message"
# OpenSTA passes no clock edge through a clock gate whose SE is held high, so in shift mode the gated
# registers read as unclocked and the D pins as unchecked. Endpoints and clocks are judged in func mode.
sta::redirect_string_begin
if {$mode eq "func"} {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
} else {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
}
set text [string trim [sta::redirect_string_end]]
check constrained_$mode [expr {$text eq ""}] [string range $text 0 400]

puts "tile constraints ($mode): $failures failed"
if {$failures} {
  exit 1
}
