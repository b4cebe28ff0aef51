name,figure,value
ceq,bench_cycles_per_chip,20
ceq,bench_latency_cycles,47
ceq,bench_mode_latency_delta_cycles,0
ceq,cell_area_um2,368133
ceq,core_area_um2,3.60541e+06
ceq,die_area_um2,3.6932e+06
ceq,excepted_endpoints,2201
ceq,exceptions,14
ceq,hold_slack_ns,0.128267
ceq,max_delays_ns,56.04
ceq,period_ns,13.02
ceq,power_mw,62.5649
ceq,setup_slack_ns,0.757127
ceq,stdcell_power_mw,21.39
ceq,synth_cells,26163
ceq,timed_endpoints,34945
ceq,wire_length_um,1.60505e+06
ceq-eco,bench_cycles_per_chip,20
ceq-eco,bench_latency_cycles,47
ceq-eco,bench_mode_latency_delta_cycles,0
ceq-eco,cell_area_um2,359474
ceq-eco,core_area_um2,3.60541e+06
ceq-eco,die_area_um2,3.6932e+06
ceq-eco,excepted_endpoints,2171
ceq-eco,exceptions,14
ceq-eco,hold_slack_ns,0.080833
ceq-eco,max_delays_ns,56.04
ceq-eco,period_ns,13.02
ceq-eco,power_mw,61.6394
ceq-eco,setup_slack_ns,0.762912
ceq-eco,stdcell_power_mw,21.9555
ceq-eco,synth_cells,26133
ceq-eco,timed_endpoints,34752
ceq-eco,wire_length_um,1.60598e+06
