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
pyr_engine_1150,bench_tile_cycles,1861
pyr_engine_1150,cell_area_um2,5569.36
pyr_engine_1150,core_area_um2,12292.7
pyr_engine_1150,die_area_um2,12535.4
pyr_engine_1150,excepted_endpoints,0
pyr_engine_1150,exceptions,2
pyr_engine_1150,hold_slack_ns,0.006765
pyr_engine_1150,period_ns,0.8696
pyr_engine_1150,power_mw,90.9382
pyr_engine_1150,setup_slack_ns,0.05711
pyr_engine_1150,synth_cells,25438
pyr_engine_1150,timed_endpoints,39522
pyr_engine_1150,wire_length_um,237824
pyr_engine_eco,bench_tile_cycles,1861
pyr_engine_eco,cell_area_um2,5527.41
pyr_engine_eco,core_area_um2,12292.7
pyr_engine_eco,die_area_um2,12535.4
pyr_engine_eco,excepted_endpoints,0
pyr_engine_eco,exceptions,2
pyr_engine_eco,hold_slack_ns,0.00724
pyr_engine_eco,period_ns,0.9434
pyr_engine_eco,power_mw,83.0403
pyr_engine_eco,setup_slack_ns,0.066282
pyr_engine_eco,synth_cells,24950
pyr_engine_eco,timed_endpoints,39522
pyr_engine_eco,wire_length_um,228621
pyr_engine_lp,bench_tile_cycles,1861
pyr_engine_lp,cell_area_um2,5491.85
pyr_engine_lp,core_area_um2,12292.7
pyr_engine_lp,die_area_um2,12535.4
pyr_engine_lp,excepted_endpoints,0
pyr_engine_lp,exceptions,2
pyr_engine_lp,hold_slack_ns,0.006887
pyr_engine_lp,period_ns,0.9434
pyr_engine_lp,power_mw,52.8926
pyr_engine_lp,setup_slack_ns,0.055637
pyr_engine_lp,synth_cells,25112
pyr_engine_lp,timed_endpoints,39546
pyr_engine_lp,wire_length_um,232294
pyr_engine_si,bench_tile_cycles,1861
pyr_engine_si,cell_area_um2,5606.32
pyr_engine_si,core_area_um2,12292.7
pyr_engine_si,die_area_um2,12535.4
pyr_engine_si,excepted_endpoints,0
pyr_engine_si,exceptions,2
pyr_engine_si,hold_slack_ns,0.008444
pyr_engine_si,period_ns,0.9434
pyr_engine_si,power_mw,53.1025
pyr_engine_si,setup_slack_ns,0.061477
pyr_engine_si,synth_cells,25112
pyr_engine_si,timed_endpoints,39546
pyr_engine_si,wire_length_um,240116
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
pyr_top_1150,bench_tile_cycles,2051
pyr_top_1150,cell_area_um2,4309.57
pyr_top_1150,core_area_um2,75538.6
pyr_top_1150,die_area_um2,76150.1
pyr_top_1150,excepted_endpoints,602
pyr_top_1150,exceptions,10
pyr_top_1150,hold_slack_ns,0.006746
pyr_top_1150,max_delays_ns,15.8696
pyr_top_1150,period_ns,0.8696
pyr_top_1150,power_mw,427.571
pyr_top_1150,setup_slack_ns,0.022495
pyr_top_1150,synth_cells,14640
pyr_top_1150,timed_endpoints,24722
pyr_top_1150,wire_length_um,332933
pyr_top_1150_wr,bench_tile_cycles,2051
pyr_top_1150_wr,cell_area_um2,4074.5
pyr_top_1150_wr,core_area_um2,75538.6
pyr_top_1150_wr,die_area_um2,76150.1
pyr_top_1150_wr,excepted_endpoints,604
pyr_top_1150_wr,exceptions,10
pyr_top_1150_wr,hold_slack_ns,0.006632
pyr_top_1150_wr,max_delays_ns,15.8696
pyr_top_1150_wr,period_ns,0.8696
pyr_top_1150_wr,power_mw,427.368
pyr_top_1150_wr,setup_slack_ns,0.032102
pyr_top_1150_wr,synth_cells,14781
pyr_top_1150_wr,timed_endpoints,24726
pyr_top_1150_wr,wire_length_um,344267
pyr_top_dual,bench_tile_cycles,1929
pyr_top_dual,cell_area_um2,3177.29
pyr_top_dual,core_area_um2,47850.5
pyr_top_dual,die_area_um2,48324.2
pyr_top_dual,excepted_endpoints,596
pyr_top_dual,exceptions,10
pyr_top_dual,hold_slack_ns,0.004164
pyr_top_dual,max_delays_ns,15.9434
pyr_top_dual,period_ns,0.9434
pyr_top_dual,power_mw,146.929
pyr_top_dual,setup_slack_ns,0.091094
pyr_top_dual,synth_cells,11573
pyr_top_dual,timed_endpoints,19178
pyr_top_dual,wire_length_um,244825
pyr_top_dual_wr,bench_tile_cycles,1929
pyr_top_dual_wr,cell_area_um2,3176.81
pyr_top_dual_wr,core_area_um2,47850.5
pyr_top_dual_wr,die_area_um2,48324.2
pyr_top_dual_wr,excepted_endpoints,598
pyr_top_dual_wr,exceptions,10
pyr_top_dual_wr,hold_slack_ns,0.006765
pyr_top_dual_wr,max_delays_ns,15.9434
pyr_top_dual_wr,period_ns,0.9434
pyr_top_dual_wr,power_mw,146.879
pyr_top_dual_wr,setup_slack_ns,0.061945
pyr_top_dual_wr,synth_cells,11627
pyr_top_dual_wr,timed_endpoints,19182
pyr_top_dual_wr,wire_length_um,245298
pyr_top_eco,bench_tile_cycles,2051
pyr_top_eco,cell_area_um2,4084.09
pyr_top_eco,core_area_um2,75538.6
pyr_top_eco,die_area_um2,76150.1
pyr_top_eco,excepted_endpoints,602
pyr_top_eco,exceptions,10
pyr_top_eco,hold_slack_ns,0.00515
pyr_top_eco,max_delays_ns,15.9434
pyr_top_eco,period_ns,0.9434
pyr_top_eco,power_mw,390.325
pyr_top_eco,setup_slack_ns,0.059861
pyr_top_eco,synth_cells,14641
pyr_top_eco,timed_endpoints,24722
pyr_top_eco,wire_length_um,314268
pyr_top_lp,bench_tile_cycles,2051
pyr_top_lp,cell_area_um2,3494.69
pyr_top_lp,core_area_um2,75538.6
pyr_top_lp,die_area_um2,76150.1
pyr_top_lp,excepted_endpoints,602
pyr_top_lp,exceptions,10
pyr_top_lp,hold_slack_ns,0.005713
pyr_top_lp,max_delays_ns,15.9434
pyr_top_lp,period_ns,0.9434
pyr_top_lp,power_mw,257.559
pyr_top_lp,setup_slack_ns,0.045953
pyr_top_lp,synth_cells,14732
pyr_top_lp,timed_endpoints,24734
pyr_top_lp,wire_length_um,295801
pyr_top_metal,bench_tile_cycles,2051
pyr_top_metal,cell_area_um2,4084.09
pyr_top_metal,core_area_um2,75538.6
pyr_top_metal,die_area_um2,76150.1
pyr_top_metal,excepted_endpoints,602
pyr_top_metal,exceptions,10
pyr_top_metal,hold_slack_ns,0.00517
pyr_top_metal,max_delays_ns,15.9434
pyr_top_metal,period_ns,0.9434
pyr_top_metal,power_mw,390.326
pyr_top_metal,setup_slack_ns,0.059838
pyr_top_metal,synth_cells,14641
pyr_top_metal,timed_endpoints,24722
pyr_top_metal,wire_length_um,314365
pyr_top_si,bench_tile_cycles,2051
pyr_top_si,cell_area_um2,3763.3
pyr_top_si,core_area_um2,75538.6
pyr_top_si,die_area_um2,76150.1
pyr_top_si,excepted_endpoints,604
pyr_top_si,exceptions,10
pyr_top_si,hold_slack_ns,0.009394
pyr_top_si,max_delays_ns,15.9434
pyr_top_si,period_ns,0.9434
pyr_top_si,power_mw,258.802
pyr_top_si,setup_slack_ns,0.079933
pyr_top_si,synth_cells,14895
pyr_top_si,timed_endpoints,24738
pyr_top_si,wire_length_um,303336
