name,figure,value
pyr_engine,bench_tile_cycles,1861
pyr_engine,cell_area_um2,5416.5
pyr_engine,core_area_um2,12311.7
pyr_engine,die_area_um2,12552.6
pyr_engine,excepted_endpoints,0
pyr_engine,exceptions,2
pyr_engine,hold_slack_ns,0.00711
pyr_engine,period_ns,0.9434
pyr_engine,power_mw,83.1268
pyr_engine,setup_slack_ns,0.059694
pyr_engine,synth_cells,25041
pyr_engine,timed_endpoints,39522
pyr_engine,wire_length_um,221996
