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
