# Reads an SDC without its port drivers. write_timing_model would add a driver into every arc (about
# 25 ps), on top of the driver that the level above applies itself.
proc read_sdc_without_driver {file} {
  set channel [open $file]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  uplevel #0 $constraints
}
