# Faults of the own checks that live in a database. Reads FAULT and FAULT_DB, and writes FAULT_DB back.

set fault $::env(FAULT)
set database $::env(FAULT_DB)

# The shared build folder is a link on the build machine. A path through a link is refused, so that only
# a copy of the build (signoff's, or a scratch copy) is ever damaged.
set absolute [file join [pwd] $database]
if {[file normalize $absolute] ne $absolute} {
  puts "damage_db: $database lies behind a symbolic link, so it is no copy of the build"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tiles {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "vtx_tile"} continue
    set inst
  }
}

# odb refuses to move a FIRM instance, so a tile is released for the move and then gets its status back.
proc move {tile x y} {
  set status [$tile getPlacementStatus]
  $tile setPlacementStatus PLACED
  $tile setLocation $x $y
  $tile setPlacementStatus $status
}

switch $fault {
  slvt {
    # every third core cell goes to its SLVT twin, in the same footprint
    set eligible 0
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
      }
      if {[incr eligible] % 3 != 0} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr moved
      }
    }
    puts "damage_db: $moved of $eligible RVT and LVT cells moved to SLVT"
  }
  east_column {
    # The east column moves by seven steps of the 0.432 um tile snap (3.024 um), which widens its channel
    # past the 10 um limit from any channel of 7 um or more.
    set step [expr {round(3.024 * $dbu)}]
    set east [tcl::mathfunc::max {*}[lmap tile [tiles] { [$tile getBBox] xMin }]]
    foreach tile [tiles] {
      if {[[$tile getBBox] xMin] == $east} {
        lassign [$tile getLocation] x y
        move $tile [expr {$x + $step}] $y
        puts "damage_db: [$tile getName] moved east by 3.024 um"
      }
    }
  }
  open_scan_input {
    # the first scan flop's SI comes off its net, which cuts its chain
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [$inst findITerm SI]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      $pin disconnect
      puts "damage_db: [$inst getName]/SI taken off [$net getName]"
      break
    }
  }
  overlap {
    # the second tile from the south of the west column is placed on the first
    set west [tcl::mathfunc::min {*}[lmap tile [tiles] { [$tile getBBox] xMin }]]
    set column [lmap tile [tiles] {
      if {[[$tile getBBox] xMin] != $west} continue
      list [[$tile getBBox] yMin] $tile
    }]
    lassign [lsort -integer -index 0 $column] south next
    set tile [lindex $next 1]
    move $tile {*}[[lindex $south 1] getLocation]
    puts "damage_db: [$tile getName] placed on [[lindex $south 1] getName]"
  }
  default {
    puts "damage_db: unknown fault $fault"
    exit 1
  }
}

write_db $database
