name,figure,value
rxeq_tile,cell_area_um2,3755.52
rxeq_tile,core_area_um2,6402.25
rxeq_tile,die_area_um2,6586.72
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,1
rxeq_tile,hold_slack_ns,0.004508
rxeq_tile,period_ns,0.9033
rxeq_tile,power_mw,7.59357
rxeq_tile,setup_slack_ns,0.007532
rxeq_tile,synth_cells,26726
rxeq_tile,timed_endpoints,10023
rxeq_tile,wire_length_um,139406
rxeq_tile_113g,cell_area_um2,3755.52
rxeq_tile_113g,core_area_um2,6402.25
rxeq_tile_113g,die_area_um2,6586.72
rxeq_tile_113g,excepted_endpoints,0
rxeq_tile_113g,exceptions,1
rxeq_tile_113g,hold_slack_ns,0.004037
rxeq_tile_113g,period_ns,0.8462
rxeq_tile_113g,power_mw,8.15165
rxeq_tile_113g,setup_slack_ns,0.005137
rxeq_tile_113g,synth_cells,26726
rxeq_tile_113g,timed_endpoints,10023
rxeq_tile_113g,wire_length_um,139406
rxeq_top,bench_capture_to_decision_cycles,11
rxeq_top,bench_symbols_per_cycle,96
rxeq_top,cell_area_um2,3247.53
rxeq_top,core_area_um2,140878
rxeq_top,die_area_um2,143477
rxeq_top,excepted_endpoints,134
rxeq_top,exceptions,7
rxeq_top,hold_slack_ns,0.004933
rxeq_top,max_delays_ns,0.9033
rxeq_top,period_ns,0.9033
rxeq_top,power_mw,133.761
rxeq_top,setup_slack_ns,0.008622
rxeq_top,synth_cells,16873
rxeq_top,timed_endpoints,24793
rxeq_top,wire_length_um,507471
rxeq_top_113g,bench_capture_to_decision_cycles,11
rxeq_top_113g,bench_symbols_per_cycle,96
rxeq_top_113g,cell_area_um2,3247.53
rxeq_top_113g,core_area_um2,140878
rxeq_top_113g,die_area_um2,143477
rxeq_top_113g,excepted_endpoints,134
rxeq_top_113g,exceptions,7
rxeq_top_113g,hold_slack_ns,0.004933
rxeq_top_113g,max_delays_ns,0.8462
rxeq_top_113g,period_ns,0.8462
rxeq_top_113g,power_mw,143.51
rxeq_top_113g,setup_slack_ns,0.005499
rxeq_top_113g,synth_cells,16873
rxeq_top_113g,timed_endpoints,24793
rxeq_top_113g,wire_length_um,507471
