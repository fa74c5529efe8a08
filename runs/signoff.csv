name,figure,value
vtx_tile,bench_cycles_per_event,64
vtx_tile,cell_area_um2,4269.88
vtx_tile,core_area_um2,7747.52
vtx_tile,die_area_um2,7842.87
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,4
vtx_tile,hold_slack_ns,0.007393
vtx_tile,period_ns,0.941176
vtx_tile,power_mw,11.496
vtx_tile,setup_slack_ns,0.006308
vtx_tile,synth_cells,29174
vtx_tile,timed_endpoints,16486
vtx_tile,wire_length_um,112964
