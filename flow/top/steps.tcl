# vtx_top steps shared by the stages after placement

# No mirroring pass: with optimize_mirroring, runs of the same stage on the same database at 8 threads gave
# one or two cells another orientation (three databases in four runs of 4_2_cts_repair), so the top could not
# be rebuilt to the same views. Without it, three runs gave one database.
proc legalize_top {} {
  detailed_placement
  check_placement -verbose
  global_connect
}

# Clock nets and their drivers are kept out of repair. The repair after the tree once cloned the far
# registers' root buffer and buffered one of their leaf nets, which left 228 ps of clock slew at TT.
proc protect_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach port {clk s_axi_aclk} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  foreach net $nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  puts "protect_clock_nets: [llength $nets] clock nets"
}

# Worst slack and each corner's worst endpoints, with setup paths at the first corner named and hold paths
# at the last, written to the stage's reports.
proc report_top_timing {stage corners} {
  global report_dir
  set file $report_dir/$stage.txt
  report_worst_slack -max >> $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_clock_skew -setup -scenes [lindex $corners 0] >> $file
  report_clock_skew -hold -scenes [lindex $corners end] >> $file
  report_checks -path_delay max -group_path_count 5 -scenes [lindex $corners 0] -format full_clock_expanded \
    > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -scenes [lindex $corners end] -format full_clock_expanded \
    > $report_dir/${stage}_hold.txt
}
