name,figure,value
hhd,bench_digests_per_cycle,3.944
hhd,bench_latency_cycles,14
hhd,bench_one_pipe_digests_per_cycle,1
hhd,cell_area_um2,23078.3
hhd,core_area_um2,46050.1
hhd,die_area_um2,47286.4
hhd,excepted_endpoints,2038
hhd,exceptions,16
hhd,hold_slack_ns,0.009489
hhd,max_delays_ns,0.678
hhd,period_ns,0.678
hhd,power_mw,213.918
hhd,setup_slack_ns,0.0106
hhd,synth_cells,99894
hhd,timed_endpoints,142905
hhd,wire_length_um,1.0761e+06
