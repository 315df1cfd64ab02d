name,figure,value
ce_antenna,bench_latency_cycles,7418
ce_antenna,bench_symbol_cycles,12500
ce_antenna,cell_area_um2,229587
ce_antenna,core_area_um2,862987
ce_antenna,die_area_um2,907752
ce_antenna,excepted_endpoints,536
ce_antenna,exceptions,12
ce_antenna,hold_slack_ns,0.061652
ce_antenna,max_delays_ns,7
ce_antenna,period_ns,7.142
ce_antenna,power_mw,15.0012
ce_antenna,setup_slack_ns,0.413864
ce_antenna,synth_cells,13640
ce_antenna,timed_endpoints,8446
ce_antenna,wire_length_um,701548
shuksan_ce,bench_latency_cycles,7418
shuksan_ce,bench_symbol_cycles,12500
shuksan_ce,cell_area_um2,922004
shuksan_ce,core_area_um2,5.41585e+06
shuksan_ce,die_area_um2,5.51962e+06
shuksan_ce,excepted_endpoints,4238
shuksan_ce,exceptions,30
shuksan_ce,hold_slack_ns,0.01474
shuksan_ce,max_delays_ns,7
shuksan_ce,period_ns,7.142
shuksan_ce,power_mw,95.4397
shuksan_ce,setup_slack_ns,0.198298
shuksan_ce,synth_cells,52194
shuksan_ce,timed_endpoints,41804
shuksan_ce,wire_length_um,3.58445e+06
