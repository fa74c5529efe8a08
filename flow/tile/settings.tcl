# vtx_tile flow settings

set design vtx_tile
set build_dir build/vtx_tile
set report_dir $build_dir/reports
set view_dir $build_dir/views
file mkdir $report_dir $view_dir
set func_sdc constraints/vtx_tile.func.sdc
set shift_sdc constraints/vtx_tile.shift.sdc
set thread_count 8
set slow_fast {slow SS fast FF}

# floorplan: the routed cells fill 57% of the core. At 87.21 um the tile grew from 3,596.4 um2 synthesised
# to 4,316.7 and 4,326.1 um2 routed (tile runs 30 and 34), a growth of 1.20.
set area_growth 1.20
set utilization 0.57
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# pins
set edge_pin_layer M5
set west_pin_layer M4
set clock_pin_layer M6
set edge_pin_margin 2.0

# power grid and top-level bands: the top routes over every third M6 track
set band_sections 6
set band_share [expr {1.0 / 3}]
set top_signal_layer M6
set bottom_signal_layer M2
set bottom_clock_layer M4

# scan
set scan_chains 4
set scan_chain_max 1200
set scan_lanes 8

# placement
set place_density 0.62
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# repair
set hold_margin 10
set setup_margin 0
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
