name,figure,value
rsch,bench_cycles_per_read,145
rsch,bench_header_latency_cycles,12
rsch,cell_area_um2,9833
rsch,core_area_um2,53912.8
rsch,die_area_um2,57051.5
rsch,excepted_endpoints,662
rsch,exceptions,28
rsch,hold_slack_ns,0.0096
rsch,max_delays_ns,1.111
rsch,period_ns,1.111
rsch,power_mw,145.145
rsch,setup_slack_ns,0.017329
rsch,synth_cells,55987
rsch,timed_endpoints,92942
rsch,wire_length_um,868017
