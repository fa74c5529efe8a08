# Scan chains of the top's own flops, stitched by location after global placement. The register
# flops form chain 71 and the core flops chains 64 to 70, so no chain mixes clk and axi_clk. Each core
# chain takes one x band of the strip and runs north along its west half and back south along its east
# half, so that both its ends lie near the south pins.

set block [ord::get_db_block]
set chain_max 1200
set core_chains {64 65 66 67 68 69 70}
set register_chain 71

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A flop whose D comes straight from an input port is a synchronizer's first stage or a link flop.
proc from_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch $port {
    clk { lappend core_flops $entry }
    s_axi_aclk { lappend register_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$port'" }
  }
}

# x bands of equal length
set core_flops [lsort -integer -index 1 $core_flops]
set band_length [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
if {$band_length > $chain_max || [llength $register_flops] > $chain_max} {
  error "chains too long: [llength $core_flops] core flops in [llength $core_chains] chains, [llength $register_flops] register flops"
}
set chains {}
set start 0
foreach chain $core_chains {
  dict set chains $chain [lrange $core_flops $start [expr {$start + $band_length - 1}]]
  incr start $band_length
}
dict set chains $register_chain $register_flops

# Orders a band north along its west half and south along its east half.
proc snake {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $west $east]
}

set report [open $report_dir/scan_chains.txt w]
dict for {chain entries} $chains {
  set flops {}
  foreach entry [snake $entries] {
    lappend flops [lindex $entry 0]
  }
  if {![llength $flops]} {
    error "scan chain $chain is empty"
  }

  # The chain must not end on a synchronizer's first stage, so such a flop moves one place up.
  set last [expr {[llength $flops] - 1}]
  if {[from_port [lindex $flops end]] && $last > 0} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties the top chains' outputs low. The tie cells go, and the port joins the last QN.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] has a load or driver [$inst getName] besides its tie cell"
      }
      odb::dbInst_destroy $inst
    }
    $scan_out disconnect
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous
  puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
