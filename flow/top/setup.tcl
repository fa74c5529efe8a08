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

# Liberty of the named corners, the slow one alone by default. The SRAMs have only a typical view, which
# serves every corner under the SDC's derate. Until the tile has a model of a corner, it has no arcs there.
proc read_top_libs {{corners ""}} {
  global lib_dir sram_masters build_dir slow_only
  if {$corners eq ""} {
    set corners $slow_only
  }
  read_corners $corners
  foreach corner [dict keys $corners] {
    foreach master $sram_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    set tile_lib $build_dir/tile/vtx_tile_$corner.lib
    if {[file exists $tile_lib] && [file size $tile_lib] > 0} {
      read_liberty -corner $corner $tile_lib
    }
  }
}
