name,figure,value
tdoa_panel,bench_occasion_cycles,8214
tdoa_panel,cell_area_um2,4972.2
tdoa_panel,core_area_um2,8594.5
tdoa_panel,die_area_um2,8999.71
tdoa_panel,excepted_endpoints,2448
tdoa_panel,exceptions,12
tdoa_panel,hold_slack_ns,0.004698
tdoa_panel,max_delays_ns,11.9584
tdoa_panel,period_ns,0.941176
tdoa_panel,power_mw,10.9884
tdoa_panel,setup_slack_ns,0.012314
tdoa_panel,synth_cells,25684
tdoa_panel,timed_endpoints,30432
tdoa_panel,wire_length_um,92804.5
tdoa_panel_spares,bench_occasion_cycles,8214
tdoa_panel_spares,cell_area_um2,4999.88
tdoa_panel_spares,core_area_um2,8594.5
tdoa_panel_spares,die_area_um2,8999.71
tdoa_panel_spares,excepted_endpoints,2448
tdoa_panel_spares,exceptions,12
tdoa_panel_spares,hold_slack_ns,0.004698
tdoa_panel_spares,max_delays_ns,11.9584
tdoa_panel_spares,period_ns,0.941176
tdoa_panel_spares,power_mw,10.9886
tdoa_panel_spares,setup_slack_ns,0.012314
tdoa_panel_spares,synth_cells,25684
tdoa_panel_spares,timed_endpoints,30432
tdoa_panel_spares,wire_length_um,93020.3
tdoa_top,bench_occasion_cycles,8214
tdoa_top,cell_area_um2,10696.5
tdoa_top,core_area_um2,100926
tdoa_top,die_area_um2,102387
tdoa_top,excepted_endpoints,488
tdoa_top,exceptions,8
tdoa_top,hold_slack_ns,0.001915
tdoa_top,max_delays_ns,10.9412
tdoa_top,period_ns,0.941176
tdoa_top,power_mw,112.197
tdoa_top,setup_slack_ns,0.012124
tdoa_top,synth_cells,49893
tdoa_top,timed_endpoints,49380
tdoa_top,wire_length_um,835084
tdoa_top_eco1,bench_occasion_cycles,8214
tdoa_top_eco1,cell_area_um2,10717.2
tdoa_top_eco1,core_area_um2,100926
tdoa_top_eco1,die_area_um2,102387
tdoa_top_eco1,excepted_endpoints,488
tdoa_top_eco1,exceptions,8
tdoa_top_eco1,hold_slack_ns,0.001622
tdoa_top_eco1,max_delays_ns,10.9412
tdoa_top_eco1,period_ns,0.941176
tdoa_top_eco1,power_mw,112.224
tdoa_top_eco1,setup_slack_ns,0.012111
tdoa_top_eco1,synth_cells,49883
tdoa_top_eco1,timed_endpoints,49444
tdoa_top_eco1,wire_length_um,840479
tdoa_top_spares,bench_occasion_cycles,8214
tdoa_top_spares,cell_area_um2,10885.4
tdoa_top_spares,core_area_um2,100926
tdoa_top_spares,die_area_um2,102387
tdoa_top_spares,excepted_endpoints,488
tdoa_top_spares,exceptions,8
tdoa_top_spares,hold_slack_ns,0.001659
tdoa_top_spares,max_delays_ns,10.9412
tdoa_top_spares,period_ns,0.941176
tdoa_top_spares,power_mw,112.226
tdoa_top_spares,setup_slack_ns,0.01211
tdoa_top_spares,synth_cells,49883
tdoa_top_spares,timed_endpoints,49444
tdoa_top_spares,wire_length_um,841860
