name,figure,value
xcq_engine,bench_cycles_per_point,1152
xcq_engine,bench_lanes,2
xcq_engine,cell_area_um2,22607.8
xcq_engine,core_area_um2,45125.7
xcq_engine,die_area_um2,46879.9
xcq_engine,excepted_endpoints,420
xcq_engine,exceptions,10
xcq_engine,hold_slack_ns,0.006945
xcq_engine,lane_cycles_per_point,2304
xcq_engine,max_delays_ns,1.176
xcq_engine,period_ns,1.176
xcq_engine,power_mw,74.6767
xcq_engine,setup_slack_ns,0.045799
xcq_engine,synth_cells,99571
xcq_engine,timed_endpoints,148436
xcq_engine,wire_length_um,880399
xcq_engine_1ghz,bench_cycles_per_point,1152
xcq_engine_1ghz,bench_lanes,2
xcq_engine_1ghz,cell_area_um2,24517.9
xcq_engine_1ghz,chip_budget_mw,51.4121
xcq_engine_1ghz,core_area_um2,45125.7
xcq_engine_1ghz,die_area_um2,46879.9
xcq_engine_1ghz,excepted_endpoints,442
xcq_engine_1ghz,exceptions,11
xcq_engine_1ghz,hold_slack_ns,0.010174
xcq_engine_1ghz,lane_cycles_per_point,2304
xcq_engine_1ghz,max_delays_ns,1
xcq_engine_1ghz,period_ns,1
xcq_engine_1ghz,power_mw,90.3613
xcq_engine_1ghz,setup_slack_ns,0.043815
xcq_engine_1ghz,synth_cells,108602
xcq_engine_1ghz,timed_endpoints,156200
xcq_engine_1ghz,wire_length_um,1.06815e+06
