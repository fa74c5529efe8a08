# vtx_top flow settings

set design vtx_top
set build_dir build/vtx_top
set report_dir $build_dir/reports
file mkdir $report_dir
set func_sdc constraints/vtx_top.func.sdc
set shift_sdc constraints/vtx_top.shift.sdc
set thread_count 14
set slow_only {slow SS}
set slow_fast {slow SS fast FF}

# views of the macros
set tile_lef $build_dir/tile/vtx_tile.lef
set sram_masters {fakeram7_256x34 fakeram7_64x28}

# floorplan: 8 um channels between tiles, a 6 um row of link flops under the north edge and a 50 um
# control strip along the south edge
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set channel 8.0
set north_row 6.0
set south_strip 50.0
set side_margin 4.0
# Tile origins snap to a common multiple of the site, M3 and M5 pitches in x (0.432 um) and of the M4 and
# M6 pitches in y (0.192 um), so the tile's pins lie on tracks of the top. M6 allows only on-grid
# rectangles, and on a 2.16 um grid the router could not reach the tiles' M6 clock pins.
set tile_snap_x 0.432
set tile_snap_y 0.192
set channel_max 10.0
set macro_halo 1.08
# Rows narrower than this are dropped, so the channels between tile columns carry only wires.
set row_min_width 12.0

# SRAMs: the station SRAMs face each other across the distributor, the stub SRAM sits low between them
set sram_gap 60.0

# pins
set edge_pin_layer M5
set side_pin_layer M4

# power grid
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# placement
set place_density 0.60

# repair
# The sign-off SDC sets no fanout limit. Without one, a repair buffer drove 99 loads, and the routed net
# broke the slew limit by 18%.
set max_fanout 32
