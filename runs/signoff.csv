name,figure,value
rsch,bench_cycles_per_read,146
rsch,bench_header_latency_cycles,12
rsch,cell_area_um2,9804.06
rsch,core_area_um2,53912.8
rsch,die_area_um2,57051.5
rsch,excepted_endpoints,662
rsch,exceptions,27
rsch,hold_slack_ns,0.003001
rsch,max_delays_ns,1.111
rsch,period_ns,1.111
rsch,power_mw,147.128
rsch,setup_slack_ns,0.019723
rsch,synth_cells,56122
rsch,timed_endpoints,103344
rsch,wire_length_um,863606
