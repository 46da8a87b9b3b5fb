name,figure,value
potoo_fdm,bench_latency_cycles,20
potoo_fdm,bench_sustained_gbps,263.6
potoo_fdm,cell_area_um2,27233.5
potoo_fdm,core_area_um2,74367.9
potoo_fdm,die_area_um2,76763.7
potoo_fdm,excepted_endpoints,332
potoo_fdm,exceptions,14
potoo_fdm,hold_slack_ns,-0.001541
potoo_fdm,max_delays_ns,0.914
potoo_fdm,period_ns,0.914
potoo_fdm,setup_slack_ns,-0.260436
potoo_fdm,synth_cells,187975
potoo_fdm,timed_endpoints,106048
potoo_fdm,wire_length_um,1.68698e+06
