name,figure,value
ceq,bench_cycles_per_chip,20
ceq,bench_latency_cycles,47
ceq,bench_mode_latency_delta_cycles,0
ceq,cell_area_um2,347050
ceq,core_area_um2,3.60541e+06
ceq,die_area_um2,3.6932e+06
ceq,excepted_endpoints,2185
ceq,exceptions,14
ceq,hold_slack_ns,0.12765
ceq,max_delays_ns,56.04
ceq,period_ns,13.02
ceq,power_mw,60.5392
ceq,setup_slack_ns,0.614122
ceq,synth_cells,26482
ceq,timed_endpoints,34783
ceq,wire_length_um,1.56673e+06
