name,figure,value
xcq_engine,bench_cycles_per_point,1152
xcq_engine,bench_lanes,2
xcq_engine,cell_area_um2,22546.6
xcq_engine,core_area_um2,45125.7
xcq_engine,die_area_um2,46879.9
xcq_engine,excepted_endpoints,348
xcq_engine,exceptions,10
xcq_engine,hold_slack_ns,0.003846
xcq_engine,lane_cycles_per_point,2304
xcq_engine,max_delays_ns,1.176
xcq_engine,period_ns,1.176
xcq_engine,power_mw,75.1601
xcq_engine,setup_slack_ns,0.049884
xcq_engine,synth_cells,98992
xcq_engine,timed_endpoints,147330
xcq_engine,wire_length_um,874219
