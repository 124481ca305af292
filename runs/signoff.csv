name,figure,value
scamander,bench_cascade_latency,4
scamander,bench_cycles_per_subcarrier,8
scamander,cell_area_um2,8664.79
scamander,core_area_um2,28162.7
scamander,die_area_um2,29718.7
scamander,excepted_endpoints,452
scamander,exceptions,16
scamander,hold_slack_ns,0.009726
scamander,max_delays_ns,15.9042
scamander,period_ns,0.90422
scamander,power_mw,52.9281
scamander,setup_slack_ns,-0.004939
scamander,synth_cells,53139
scamander,timed_endpoints,36616
scamander,wire_length_um,332353
