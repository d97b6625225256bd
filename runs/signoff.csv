name,figure,value
rxeq_tile,cell_area_um2,3711.34
rxeq_tile,core_area_um2,5890.47
rxeq_tile,die_area_um2,6073.64
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,1
rxeq_tile,hold_slack_ns,0.009208
rxeq_tile,period_ns,0.9033
rxeq_tile,power_mw,14.0085
rxeq_tile,setup_slack_ns,0.006984
rxeq_tile,synth_cells,26726
rxeq_tile,timed_endpoints,10023
rxeq_tile,wire_length_um,126236
