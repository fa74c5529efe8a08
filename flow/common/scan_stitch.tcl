# Stitches the scan flops of the current block into chains by location, after global placement.
# Expects scan_chains, scan_chain_max, scan_lanes and chain_file. The flops are cut by height into one
# strip per chain, and each strip into an even number of lanes that the chain runs through east and west
# in turn, so a chain starts and ends at the west edge, next to its scan pins.
# Flops whose names match sync_first_stage (first stages of synchronisers) never end a chain.

set block [ord::get_db_block]
if {![info exists sync_first_stage]} {
  set sync_first_stage {*reset_sync*first*}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
set length [expr {int(ceil($total / double($scan_chains)))}]
if {$total == 0 || $length > $scan_chain_max} {
  error "scan stitch: $total flops do not fit $scan_chains chains of $scan_chain_max"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set file [open $chain_file w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set strip [lrange $by_height [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  set lane_length [expr {int(ceil([llength $strip] / double($scan_lanes)))}]
  set chain {}
  for {set lane 0} {$lane < $scan_lanes} {incr lane} {
    set members [lrange $strip [expr {$lane * $lane_length}] [expr {($lane + 1) * $lane_length - 1}]]
    if {$lane % 2 == 0} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend chain [lindex $member 0]
    }
  }

  # never end on a synchroniser's first stage
  if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $chain $i] getName]]} {
        set swap [lindex $chain $i]
        lset chain $i [lindex $chain end]
        lset chain end $swap
        break
      }
    }
  }

  # scan_in[k], flop to flop, scan_out[k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_out"]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  puts $file "chain $k [llength $chain]"
  foreach flop $chain {
    puts $file "  [$flop getName]"
  }
  puts "scan stitch: chain $k has [llength $chain] flops"
}
close $file
