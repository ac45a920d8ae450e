name,figure,value
dce_lane,bench_ingest_stall_cycles,0
dce_lane,bench_page_interval_cycles,516
dce_lane,cell_area_um2,4967.86
dce_lane,core_area_um2,18283.3
dce_lane,die_area_um2,18411.6
dce_lane,excepted_endpoints,0
dce_lane,exceptions,4
dce_lane,hold_slack_ns,0.003921
dce_lane,period_ns,0.90909
dce_lane,power_mw,86.2228
dce_lane,setup_slack_ns,0.032892
dce_lane,synth_cells,31413
dce_lane,timed_endpoints,28542
dce_lane,wire_length_um,241224
dce_top,bench_ingest_stall_cycles,0
dce_top,bench_page_interval_cycles,517
dce_top,cell_area_um2,7492.88
dce_top,core_area_um2,188573
dce_top,die_area_um2,189613
dce_top,excepted_endpoints,0
dce_top,exceptions,4
dce_top,hold_slack_ns,0.001246
dce_top,period_ns,0.90909
dce_top,power_mw,716.195
dce_top,setup_slack_ns,0.008469
dce_top,synth_cells,25944
dce_top,timed_endpoints,42416
dce_top,wire_length_um,1.00087e+06
dce_top_eco,bench_ingest_stall_cycles,0
dce_top_eco,bench_page_interval_cycles,517
dce_top_eco,cell_area_um2,7531.47
dce_top_eco,cells_moved_pct,0.78389
dce_top_eco,core_area_um2,188573
dce_top_eco,die_area_um2,189613
dce_top_eco,excepted_endpoints,0
dce_top_eco,exceptions,4
dce_top_eco,hold_slack_ns,0.002085
dce_top_eco,period_ns,0.90909
dce_top_eco,power_mw,716.439
dce_top_eco,setup_slack_ns,0.002838
dce_top_eco,synth_cells,25944
dce_top_eco,timed_endpoints,42416
dce_top_eco,wire_length_um,1.06302e+06
