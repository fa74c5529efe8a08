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
