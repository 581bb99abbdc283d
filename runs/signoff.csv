name,figure,value
hhd,bench_digests_per_cycle,3.944
hhd,bench_latency_cycles,14
hhd,bench_one_pipe_digests_per_cycle,1
hhd,cell_area_um2,22715.2
hhd,core_area_um2,46050.1
hhd,die_area_um2,47286.4
hhd,excepted_endpoints,1312
hhd,exceptions,13
hhd,hold_slack_ns,0.009344
hhd,max_delays_ns,0.678
hhd,period_ns,0.678
hhd,power_mw,145.731
hhd,setup_slack_ns,0.010349
hhd,synth_cells,99141
hhd,timed_endpoints,137554
hhd,wire_length_um,1.17113e+06
hhd_eco1,bench_digests_per_cycle,3.944
hhd_eco1,bench_latency_cycles,14
hhd_eco1,bench_one_pipe_digests_per_cycle,1
hhd_eco1,cell_area_um2,22979.7
hhd_eco1,core_area_um2,46050.1
hhd_eco1,die_area_um2,47286.4
hhd_eco1,excepted_endpoints,1303
hhd_eco1,exceptions,13
hhd_eco1,hold_slack_ns,0.008607
hhd_eco1,max_delays_ns,0.678
hhd_eco1,period_ns,0.678
hhd_eco1,power_mw,146.532
hhd_eco1,setup_slack_ns,0.015675
hhd_eco1,synth_cells,97921
hhd_eco1,timed_endpoints,137545
hhd_eco1,wire_length_um,1.11047e+06
