name,figure,value
ce_antenna,bench_latency_cycles,7418
ce_antenna,bench_symbol_cycles,12500
ce_antenna,cell_area_um2,229910
ce_antenna,core_area_um2,862823
ce_antenna,die_area_um2,906293
ce_antenna,excepted_endpoints,530
ce_antenna,exceptions,12
ce_antenna,hold_slack_ns,0.071786
ce_antenna,max_delays_ns,7
ce_antenna,period_ns,7.142
ce_antenna,power_mw,14.9875
ce_antenna,setup_slack_ns,0.032003
ce_antenna,synth_cells,13640
ce_antenna,timed_endpoints,8443
ce_antenna,wire_length_um,764140
