name,figure,value
funchal,bench_decision_interval_cycles,151.2
funchal,bench_latency_cycles,252
funchal,bench_lost_objects,0
funchal,cell_area_um2,2.17219e+06
funchal,core_area_um2,5.85253e+06
funchal,die_area_um2,9.7969e+06
funchal,excepted_endpoints,9366
funchal,exceptions,25
funchal,hold_slack_ns,0.024965
funchal,max_delays_ns,8.5
funchal,period_ns,8.51
funchal,power_mw,108.141
funchal,setup_slack_ns,0.098933
funchal,synth_cells,77153
funchal,timed_endpoints,115252
funchal,wire_length_um,6.82888e+06
