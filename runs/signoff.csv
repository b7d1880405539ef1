name,figure,value
icic,bench_latency_cycles,56370
icic,bench_symbol_cycles,56096
icic,cell_area_um2,2.09698e+06
icic,core_area_um2,6.3816e+06
icic,die_area_um2,6.49636e+06
icic,die_aspect,1.6
icic,excepted_endpoints,124
icic,exceptions,12
icic,hold_slack_ns,0.079544
icic,max_delays_ns,9.259
icic,period_ns,9.259
icic,power_mw,115.324
icic,setup_slack_ns,0
icic,synth_cells,113557
icic,timed_endpoints,71280
icic,wire_length_um,6.79117e+06
icic_eco,bench_latency_cycles,56370
icic_eco,bench_symbol_cycles,56096
icic_eco,cell_area_um2,2.09698e+06
icic_eco,core_area_um2,6.3816e+06
icic_eco,die_area_um2,6.49636e+06
icic_eco,die_aspect,1.6
icic_eco,excepted_endpoints,124
icic_eco,exceptions,12
icic_eco,hold_slack_ns,0.079544
icic_eco,max_delays_ns,9.259
icic_eco,period_ns,9.259
icic_eco,power_mw,115.324
icic_eco,setup_slack_ns,0
icic_eco,synth_cells,113557
icic_eco,timed_endpoints,71280
icic_eco,wire_length_um,6.79117e+06
