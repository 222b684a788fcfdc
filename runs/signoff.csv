name,figure,value
tdoa_panel,bench_occasion_cycles,8214
tdoa_panel,cell_area_um2,4989.09
tdoa_panel,core_area_um2,8594.5
tdoa_panel,die_area_um2,8999.71
tdoa_panel,excepted_endpoints,2448
tdoa_panel,exceptions,12
tdoa_panel,hold_slack_ns,0.006041
tdoa_panel,max_delays_ns,11.9584
tdoa_panel,period_ns,0.941176
tdoa_panel,power_mw,10.9397
tdoa_panel,setup_slack_ns,0.019159
tdoa_panel,synth_cells,25684
tdoa_panel,timed_endpoints,30432
tdoa_panel,wire_length_um,89958.7
tdoa_top,bench_occasion_cycles,8214
tdoa_top,cell_area_um2,10837.5
tdoa_top,core_area_um2,100926
tdoa_top,die_area_um2,102387
tdoa_top,excepted_endpoints,488
tdoa_top,exceptions,8
tdoa_top,hold_slack_ns,0.004781
tdoa_top,max_delays_ns,10.9412
tdoa_top,period_ns,0.941176
tdoa_top,power_mw,112.1
tdoa_top,setup_slack_ns,0.005258
tdoa_top,synth_cells,50144
tdoa_top,timed_endpoints,49380
tdoa_top,wire_length_um,833449
