name,figure,value
dfe_tile,bench_cycles,5651
dfe_tile,bench_lane_symbols_per_clock,25
dfe_tile,cell_area_um2,4928.1
dfe_tile,core_area_um2,7757.03
dfe_tile,die_area_um2,8142.17
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.012336
dfe_tile,period_ns,0.9411
dfe_tile,power_mw,11.3978
dfe_tile,setup_slack_ns,0.01513
dfe_tile,synth_cells,35804
dfe_tile,timed_endpoints,17395
dfe_tile,wire_length_um,226017
dfe_tile_rvt,bench_cycles,5651
dfe_tile_rvt,bench_lane_symbols_per_clock,25
dfe_tile_rvt,cell_area_um2,4928.1
dfe_tile_rvt,core_area_um2,7757.03
dfe_tile_rvt,die_area_um2,8142.17
dfe_tile_rvt,excepted_endpoints,0
dfe_tile_rvt,exceptions,1
dfe_tile_rvt,hold_slack_ns,0.01379
dfe_tile_rvt,period_ns,0.9411
dfe_tile_rvt,power_mw,11.2293
dfe_tile_rvt,setup_slack_ns,0.015532
dfe_tile_rvt,synth_cells,35804
dfe_tile_rvt,timed_endpoints,17395
dfe_tile_rvt,wire_length_um,226017
dfe_top,bench_cycles,5651
dfe_top,bench_lane_symbols_per_clock,25
dfe_top,cell_area_um2,6754.24
dfe_top,core_area_um2,140454
dfe_top,die_area_um2,142111
dfe_top,excepted_endpoints,16
dfe_top,exceptions,3
dfe_top,hold_slack_ns,0.002384
dfe_top,period_ns,0.9411
dfe_top,power_mw,349.91
dfe_top,setup_slack_ns,0.01553
dfe_top,synth_cells,34033
dfe_top,timed_endpoints,49218
dfe_top,wire_length_um,1.02276e+06
dfe_top_rvt,bench_cycles,5651
dfe_top_rvt,bench_lane_symbols_per_clock,25
dfe_top_rvt,cell_area_um2,6754.24
dfe_top_rvt,core_area_um2,140454
dfe_top_rvt,die_area_um2,142111
dfe_top_rvt,excepted_endpoints,16
dfe_top_rvt,exceptions,3
dfe_top_rvt,hold_slack_ns,0.003663
dfe_top_rvt,period_ns,0.9411
dfe_top_rvt,power_mw,348.242
dfe_top_rvt,setup_slack_ns,0.015328
dfe_top_rvt,synth_cells,34033
dfe_top_rvt,timed_endpoints,49218
dfe_top_rvt,wire_length_um,1.02276e+06
