name,figure,value
upe,bench_backpressure_beats_per_cycle,0.8
upe,bench_egress_gbps,1024
upe,bench_latency_cycles,8
upe,cell_area_um2,11397.9
upe,core_area_um2,40679.1
upe,die_area_um2,41558.7
upe,excepted_endpoints,1998
upe,exceptions,26
upe,hold_slack_ns,0.001598
upe,latency_spread_cycles,0
upe,max_delays_ns,12.6
upe,period_ns,1
upe,power_mw,129.681
upe,setup_slack_ns,0.037203
upe,synth_cells,49363
upe,timed_endpoints,135450
upe,wire_length_um,813503
upe8,bench_backpressure_beats_per_cycle,0.8
upe8,bench_egress_gbps,1024
upe8,bench_latency_cycles,8
upe8,cell_area_um2,12278.4
upe8,core_area_um2,44565.7
upe8,die_area_um2,45486.1
upe8,excepted_endpoints,1998
upe8,exceptions,26
upe8,hold_slack_ns,0.001936
upe8,latency_spread_cycles,0
upe8,max_delays_ns,12.6
upe8,period_ns,1
upe8,power_mw,145.943
upe8,setup_slack_ns,0.033783
upe8,synth_cells,53053
upe8,timed_endpoints,142608
upe8,wire_length_um,890286
upe8_eco1,bench_backpressure_beats_per_cycle,0.8
upe8_eco1,bench_egress_gbps,1024
upe8_eco1,bench_latency_cycles,8
upe8_eco1,cell_area_um2,12298.1
upe8_eco1,core_area_um2,44565.7
upe8_eco1,die_area_um2,45486.1
upe8_eco1,excepted_endpoints,1998
upe8_eco1,exceptions,26
upe8_eco1,hold_slack_ns,0.001655
upe8_eco1,latency_spread_cycles,0
upe8_eco1,max_delays_ns,12.6
upe8_eco1,period_ns,1
upe8_eco1,power_mw,145.435
upe8_eco1,setup_slack_ns,0.036611
upe8_eco1,synth_cells,53147
upe8_eco1,timed_endpoints,142632
upe8_eco1,wire_length_um,900301
upe8b,bench_backpressure_beats_per_cycle,0.8
upe8b,bench_egress_gbps,1024
upe8b,bench_latency_cycles,8
upe8b,cell_area_um2,12487.8
upe8b,core_area_um2,44565.7
upe8b,die_area_um2,45486.1
upe8b,excepted_endpoints,1998
upe8b,exceptions,26
upe8b,hold_slack_ns,0.000173
upe8b,latency_spread_cycles,0
upe8b,max_delays_ns,12.6
upe8b,period_ns,1
upe8b,power_mw,146.275
upe8b,setup_slack_ns,0.027298
upe8b,synth_cells,53130
upe8b,timed_endpoints,143136
upe8b,wire_length_um,896907
upe8b1,bench_backpressure_beats_per_cycle,0.8
upe8b1,bench_egress_gbps,1024
upe8b1,bench_latency_cycles,8
upe8b1,cell_area_um2,12487.8
upe8b1,core_area_um2,44565.7
upe8b1,die_area_um2,45486.1
upe8b1,excepted_endpoints,2004
upe8b1,exceptions,26
upe8b1,hold_slack_ns,0.000175
upe8b1,latency_spread_cycles,0
upe8b1,max_delays_ns,12.6
upe8b1,period_ns,1
upe8b1,power_mw,146.28
upe8b1,setup_slack_ns,0.026283
upe8b1,synth_cells,53928
upe8b1,timed_endpoints,143139
upe8b1,wire_length_um,898518
upe8c,bench_backpressure_beats_per_cycle,0.8
upe8c,bench_egress_gbps,1024
upe8c,bench_latency_cycles,8
upe8c,cell_area_um2,12421.3
upe8c,core_area_um2,44565.7
upe8c,die_area_um2,45486.1
upe8c,excepted_endpoints,2004
upe8c,exceptions,26
upe8c,hold_slack_ns,0.001735
upe8c,latency_spread_cycles,0
upe8c,max_delays_ns,12.6
upe8c,period_ns,1
upe8c,power_mw,145.354
upe8c,setup_slack_ns,0.038224
upe8c,synth_cells,53238
upe8c,timed_endpoints,143139
upe8c,wire_length_um,899232
