# Report and verdict of the own checks on a database (OWN_DB), written to OWN_REPORT too

if {![info exists ::env(OWN_REPORT)] || ![info exists ::env(OWN_DB)]} {
  puts "$check_name: OWN_DB and OWN_REPORT must be set"
  puts "OWN CHECK FAIL"
  exit 1
}
file mkdir [file dirname $::env(OWN_REPORT)]
set report [open $::env(OWN_REPORT) w]
set failed 0

proc note {line} {
  puts $line
  puts $::report $line
}

proc judge {passed name figure limit} {
  if {!$passed} {
    set ::failed 1
  }
  note "[expr {$passed ? {PASS} : {FAIL}}] $name $figure $limit"
}

proc finish {} {
  note [expr {$::failed ? {OWN CHECK FAIL} : {OWN CHECK PASS}}]
  close $::report
  exit $::failed
}

set database $::env(OWN_DB)
if {![file isfile $database]} {
  note "$check_name: $database not found"
  set failed 1
  finish
}
read_db $database
