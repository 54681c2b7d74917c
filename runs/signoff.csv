name,figure,value
rfc_slice,bench_alarm_stop_cycles,2
rfc_slice,bench_read_cycles_per_block,1
rfc_slice,bench_read_latency_cycles,10
rfc_slice,bench_write_cycles_per_block,2
rfc_slice,cell_area_um2,5466.89
rfc_slice,core_area_um2,12338.2
rfc_slice,die_area_um2,12945.9
rfc_slice,excepted_endpoints,0
rfc_slice,exceptions,3
rfc_slice,hold_slack_ns,0.003535
rfc_slice,period_ns,0.9375
rfc_slice,power_mw,31.2262
rfc_slice,setup_slack_ns,0.012079
rfc_slice,synth_cells,32400
rfc_slice,timed_endpoints,38150
rfc_slice,wire_length_um,215387
rfc_top,bench_alarm_stop_cycles,2
rfc_top,bench_read_cycles_per_block,1
rfc_top,bench_read_latency_cycles,10
rfc_top,bench_write_cycles_per_block,2
rfc_top,cell_area_um2,2939.84
rfc_top,core_area_um2,69966.5
rfc_top,die_area_um2,72278.8
rfc_top,excepted_endpoints,3076
rfc_top,exceptions,13
rfc_top,hold_slack_ns,0.00383
rfc_top,max_delays_ns,3.9375
rfc_top,period_ns,0.9375
rfc_top,power_mw,138.397
rfc_top,setup_slack_ns,0.005756
rfc_top,synth_cells,15307
rfc_top,timed_endpoints,23831
rfc_top,wire_length_um,374582
rfc_top_eco1,bench_alarm_stop_cycles,2
rfc_top_eco1,bench_over_temperature_stop_cycles,2
rfc_top_eco1,bench_read_cycles_per_block,1
rfc_top_eco1,bench_read_latency_cycles,10
rfc_top_eco1,bench_write_cycles_per_block,2
rfc_top_eco1,cell_area_um2,2955.75
rfc_top_eco1,core_area_um2,69966.5
rfc_top_eco1,die_area_um2,72278.8
rfc_top_eco1,excepted_endpoints,3120
rfc_top_eco1,exceptions,13
rfc_top_eco1,hold_slack_ns,0.003704
rfc_top_eco1,max_delays_ns,3.9375
rfc_top_eco1,period_ns,0.9375
rfc_top_eco1,power_mw,138.42
rfc_top_eco1,setup_slack_ns,0.005859
rfc_top_eco1,synth_cells,15411
rfc_top_eco1,timed_endpoints,23891
rfc_top_eco1,wire_length_um,377599
