# Replaces every DFFHQN of the current block by the SDFH of the same drive and flavour.
# scan_replace fails on ASAP7, so the cells are swapped here. Each scan flop keeps its name and
# connections, and its scan enable goes to the scan_en port. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_[A-Z]+$} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan swap: $master ([$inst getName]) has no scan twin"
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"
