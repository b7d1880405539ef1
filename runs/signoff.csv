name,figure,value
icic,bench_latency_cycles,56368
icic,bench_symbol_cycles,56096
icic,cell_area_um2,2.07074e+06
icic,core_area_um2,6.60437e+06
icic,die_area_um2,6.724e+06
icic,excepted_endpoints,132
icic,exceptions,12
icic,hold_slack_ns,0.016128
icic,max_delays_ns,9.259
icic,period_ns,9.259
icic,power_mw,113.376
icic,setup_slack_ns,0
icic,synth_cells,112555
icic,timed_endpoints,68266
icic,wire_length_um,7.23237e+06
