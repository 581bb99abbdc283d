name,figure,value
hhd,bench_digests_per_cycle,3.944
hhd,bench_latency_cycles,14
hhd,bench_one_pipe_digests_per_cycle,1
hhd,cell_area_um2,22570.5
hhd,core_area_um2,46050.1
hhd,die_area_um2,47286.4
hhd,excepted_endpoints,1303
hhd,exceptions,13
hhd,hold_slack_ns,0.003889
hhd,max_delays_ns,0.678
hhd,period_ns,0.678
hhd,power_mw,145.507
hhd,setup_slack_ns,0.01296
hhd,synth_cells,98581
hhd,timed_endpoints,137545
hhd,wire_length_um,1.10925e+06
