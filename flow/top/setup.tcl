# vtx_top views, shared by every OpenROAD stage
source flow/common/platform.tcl
source flow/top/settings.tcl
set_thread_count $thread_count

proc read_top_lefs {} {
  global platform_dir sram_masters tile_lef
  read_views
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $tile_lef
}

# Liberty at the slow corner. Until the tile flow has written its views, the tiles have no timing arcs.
proc read_top_libs {} {
  global lib_dir sram_masters tile_lib slow_only
  read_corners $slow_only
  foreach master $sram_masters {
    read_liberty -corner slow $lib_dir/$master.lib
  }
  if {$tile_lib ne ""} {
    read_liberty -corner slow $tile_lib
  }
}
