name,figure,value
icic,bench_latency_cycles,56370
icic,bench_symbol_cycles,56096
icic,cell_area_um2,2.00141e+06
icic,core_area_um2,6.3816e+06
icic,die_area_um2,6.49636e+06
icic,die_aspect,1.6
icic,excepted_endpoints,106
icic,exceptions,14
icic,hold_slack_ns,0.014481
icic,max_delays_ns,9.259
icic,period_ns,9.259
icic,power_mw,70.1894
icic,setup_slack_ns,0.74404
icic,synth_cells,109711
icic,timed_endpoints,67416
icic,wire_length_um,6.57726e+06
