name,figure,value
potoo_fdm,bench_latency_cycles,20
potoo_fdm,bench_sustained_gbps,263.6
potoo_fdm,cell_area_um2,28235.6
potoo_fdm,core_area_um2,74367.9
potoo_fdm,die_area_um2,76763.7
potoo_fdm,excepted_endpoints,332
potoo_fdm,exceptions,14
potoo_fdm,hold_slack_ns,-0.108753
potoo_fdm,max_delays_ns,0.914
potoo_fdm,period_ns,0.914
potoo_fdm,power_mw,178.47
potoo_fdm,setup_slack_ns,-0.734091
potoo_fdm,synth_cells,188679
potoo_fdm,timed_endpoints,106080
potoo_fdm,wire_length_um,1.74164e+06
