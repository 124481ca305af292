name,figure,value
scamander,bench_cascade_latency,4
scamander,bench_cycles_per_subcarrier,8
scamander,cell_area_um2,8666.56
scamander,core_area_um2,27713.7
scamander,die_area_um2,29262.6
scamander,excepted_endpoints,452
scamander,exceptions,16
scamander,hold_slack_ns,0.013053
scamander,max_delays_ns,15.9042
scamander,period_ns,0.90422
scamander,power_mw,28.054
scamander,setup_slack_ns,0.014302
scamander,synth_cells,52313
scamander,timed_endpoints,36632
scamander,wire_length_um,303258
scamander_l4,bench_cascade_latency,4
scamander_l4,bench_cycles_per_subcarrier,8
scamander_l4,cell_area_um2,10404
scamander_l4,core_area_um2,30848.9
scamander_l4,die_area_um2,32481.9
scamander_l4,excepted_endpoints,452
scamander_l4,exceptions,16
scamander_l4,hold_slack_ns,0.011262
scamander_l4,max_delays_ns,15.9042
scamander_l4,period_ns,0.90422
scamander_l4,power_mw,32.7159
scamander_l4,setup_slack_ns,0.019051
scamander_l4,synth_cells,62876
scamander_l4,timed_endpoints,43510
scamander_l4,wire_length_um,367929
