name,figure,value
vtx_tile,bench_cycles_per_event,64
vtx_tile,cell_area_um2,4301.3
vtx_tile,core_area_um2,7558.56
vtx_tile,die_area_um2,7652.75
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,4
vtx_tile,hold_slack_ns,0.002108
vtx_tile,period_ns,0.941176
vtx_tile,power_mw,11.5618
vtx_tile,setup_slack_ns,0.015557
vtx_tile,synth_cells,29174
vtx_tile,timed_endpoints,16486
vtx_tile,wire_length_um,114880
vtx_top,bench_cycles_per_event,64
vtx_top,cell_area_um2,4730.63
vtx_top,core_area_um2,167410
vtx_top,die_area_um2,168202
vtx_top,excepted_endpoints,82
vtx_top,exceptions,7
vtx_top,hold_slack_ns,0.008491
vtx_top,max_delays_ns,3.68235
vtx_top,period_ns,0.941176
vtx_top,power_mw,222.871
vtx_top,setup_slack_ns,0.053551
vtx_top,synth_cells,29122
vtx_top,timed_endpoints,26326
vtx_top,wire_length_um,288540
vtx_top_eco1,bench_cycles_per_event,64
vtx_top_eco1,cell_area_um2,4727.26
vtx_top_eco1,core_area_um2,167410
vtx_top_eco1,die_area_um2,168202
vtx_top_eco1,excepted_endpoints,72
vtx_top_eco1,exceptions,5
vtx_top_eco1,hold_slack_ns,0.000549
vtx_top_eco1,period_ns,0.941176
vtx_top_eco1,power_mw,222.448
vtx_top_eco1,setup_slack_ns,0.039773
vtx_top_eco1,synth_cells,29110
vtx_top_eco1,timed_endpoints,26326
vtx_top_eco1,wire_length_um,286382
