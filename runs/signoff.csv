name,figure,value
scamander,bench_cascade_latency,4
scamander,bench_cycles_per_subcarrier,8
scamander,cell_area_um2,8793.77
scamander,core_area_um2,27713.7
scamander,die_area_um2,29262.6
scamander,excepted_endpoints,452
scamander,exceptions,16
scamander,hold_slack_ns,0.012407
scamander,max_delays_ns,15.9042
scamander,period_ns,0.90422
scamander,power_mw,52.732
scamander,setup_slack_ns,0.025539
scamander,synth_cells,53139
scamander,timed_endpoints,36616
scamander,wire_length_um,309824
