name,figure,value
scamander,bench_cascade_latency,4
scamander,bench_cycles_per_subcarrier,8
scamander,cell_area_um2,8753.19
scamander,core_area_um2,27713.7
scamander,die_area_um2,29262.6
scamander,excepted_endpoints,452
scamander,exceptions,16
scamander,hold_slack_ns,0.008265
scamander,max_delays_ns,15.9042
scamander,period_ns,0.90422
scamander,power_mw,28.245
scamander,setup_slack_ns,0.03413
scamander,synth_cells,53787
scamander,timed_endpoints,36632
scamander,wire_length_um,310755
