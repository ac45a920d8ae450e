name,figure,value
dce_lane,bench_ingest_stall_cycles,0
dce_lane,bench_page_interval_cycles,516
dce_lane,cell_area_um2,4961.78
dce_lane,core_area_um2,18283.3
dce_lane,die_area_um2,18411.6
dce_lane,excepted_endpoints,0
dce_lane,exceptions,4
dce_lane,hold_slack_ns,0.007034
dce_lane,period_ns,0.90909
dce_lane,power_mw,86.232
dce_lane,setup_slack_ns,0.009139
dce_lane,synth_cells,31481
dce_lane,timed_endpoints,28542
dce_lane,wire_length_um,241378
