name,figure,value
pyr_engine,bench_tile_cycles,1861
pyr_engine,cell_area_um2,5494.65
pyr_engine,core_area_um2,12292.7
pyr_engine,die_area_um2,12535.4
pyr_engine,excepted_endpoints,0
pyr_engine,exceptions,2
pyr_engine,hold_slack_ns,0.007195
pyr_engine,period_ns,0.9434
pyr_engine,power_mw,83.0391
pyr_engine,setup_slack_ns,0.066066
pyr_engine,synth_cells,24950
pyr_engine,timed_endpoints,39522
pyr_engine,wire_length_um,228197
pyr_top,bench_tile_cycles,2051
pyr_top,cell_area_um2,4042.86
pyr_top,core_area_um2,75538.6
pyr_top,die_area_um2,76150.1
pyr_top,excepted_endpoints,602
pyr_top,exceptions,10
pyr_top,hold_slack_ns,0.005138
pyr_top,max_delays_ns,15.9434
pyr_top,period_ns,0.9434
pyr_top,power_mw,390.316
pyr_top,setup_slack_ns,0.061326
pyr_top,synth_cells,14985
pyr_top,timed_endpoints,24718
pyr_top,wire_length_um,313551
