name,figure,value
upe,bench_backpressure_beats_per_cycle,0.8
upe,bench_egress_gbps,1024
upe,bench_latency_cycles,8
upe,cell_area_um2,11476.2
upe,core_area_um2,40679.1
upe,die_area_um2,41558.7
upe,excepted_endpoints,1998
upe,exceptions,26
upe,hold_slack_ns,0.001972
upe,latency_spread_cycles,0
upe,max_delays_ns,12.6
upe,period_ns,1
upe,power_mw,130.003
upe,setup_slack_ns,0.032866
upe,synth_cells,50347
upe,timed_endpoints,135450
upe,wire_length_um,820934
