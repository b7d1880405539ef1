name,figure,value
icic,bench_latency_cycles,56370
icic,bench_symbol_cycles,56096
icic,cell_area_um2,2.03075e+06
icic,core_area_um2,6.28572e+06
icic,die_area_um2,6.4e+06
icic,die_aspect,1.6
icic,excepted_endpoints,126
icic,exceptions,14
icic,hold_slack_ns,0.003343
icic,max_delays_ns,9.259
icic,period_ns,9.259
icic,power_mw,72.253
icic,setup_slack_ns,0.750444
icic,synth_cells,109711
icic,timed_endpoints,67722
icic,wire_length_um,6.62102e+06
