name,figure,value
ceq,bench_cycles_per_chip,20
ceq,bench_latency_cycles,47
ceq,bench_mode_latency_delta_cycles,0
ceq,cell_area_um2,355114
ceq,core_area_um2,3.60541e+06
ceq,die_area_um2,3.6932e+06
ceq,excepted_endpoints,2187
ceq,exceptions,14
ceq,hold_slack_ns,0.103797
ceq,max_delays_ns,56.04
ceq,period_ns,13.02
ceq,power_mw,87.3481
ceq,setup_slack_ns,0.921268
ceq,synth_cells,27952
ceq,timed_endpoints,34396
ceq,wire_length_um,1.6082e+06
