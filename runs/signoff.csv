name,figure,value
emap,bench_cycles,13929
emap,bench_latency_cycles,12
emap,bench_throughput_mpps,2801
emap,cell_area_um2,19308.8
emap,core_area_um2,72579.5
emap,die_area_um2,72698.4
emap,excepted_endpoints,7488
emap,exceptions,24
emap,hold_slack_ns,0.000971
emap,max_delays_ns,12.714
emap,period_ns,0.714
emap,power_mw,162.332
emap,setup_slack_ns,0.024215
emap,synth_cells,55437
emap,timed_endpoints,123182
emap,wire_length_um,1.63237e+06
