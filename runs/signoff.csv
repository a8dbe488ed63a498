name,figure,value
rosetown_ecr,bench_batch_cycles,9222
rosetown_ecr,cell_area_um2,11156.7
rosetown_ecr,core_area_um2,42560.9
rosetown_ecr,die_area_um2,43481.6
rosetown_ecr,excepted_endpoints,4356
rosetown_ecr,exceptions,13
rosetown_ecr,hold_slack_ns,0.008665
rosetown_ecr,max_delays_ns,16.176
rosetown_ecr,period_ns,1.176
rosetown_ecr,power_mw,78.5206
rosetown_ecr,setup_slack_ns,0.052755
rosetown_ecr,synth_cells,56682
rosetown_ecr,timed_endpoints,67068
rosetown_ecr,wire_length_um,562638
rosetown_ecr_1ghz,bench_batch_cycles,9263
rosetown_ecr_1ghz,cell_area_um2,11296.9
rosetown_ecr_1ghz,core_area_um2,42560.9
rosetown_ecr_1ghz,die_area_um2,43481.6
rosetown_ecr_1ghz,excepted_endpoints,4376
rosetown_ecr_1ghz,exceptions,14
rosetown_ecr_1ghz,hold_slack_ns,0.006796
rosetown_ecr_1ghz,max_delays_ns,19
rosetown_ecr_1ghz,period_ns,1
rosetown_ecr_1ghz,power_mw,91.7059
rosetown_ecr_1ghz,setup_slack_ns,0.040116
rosetown_ecr_1ghz,synth_cells,57124
rosetown_ecr_1ghz,timed_endpoints,67083
rosetown_ecr_1ghz,wire_length_um,556136
rosetown_ecr_compact,bench_batch_cycles,9222
rosetown_ecr_compact,cell_area_um2,11174.2
rosetown_ecr_compact,core_area_um2,33886.4
rosetown_ecr_compact,die_area_um2,34708.3
rosetown_ecr_compact,excepted_endpoints,4384
rosetown_ecr_compact,exceptions,14
rosetown_ecr_compact,hold_slack_ns,0.006701
rosetown_ecr_compact,max_delays_ns,19.176
rosetown_ecr_compact,period_ns,1.176
rosetown_ecr_compact,power_mw,78.4339
rosetown_ecr_compact,setup_slack_ns,0.067821
rosetown_ecr_compact,synth_cells,56685
rosetown_ecr_compact,timed_endpoints,67083
rosetown_ecr_compact,wire_length_um,577799
rosetown_ecr_eco1,bench_batch_cycles,9222
rosetown_ecr_eco1,cell_area_um2,11159
rosetown_ecr_eco1,core_area_um2,42560.9
rosetown_ecr_eco1,die_area_um2,43481.6
rosetown_ecr_eco1,excepted_endpoints,4384
rosetown_ecr_eco1,exceptions,14
rosetown_ecr_eco1,hold_slack_ns,0.008398
rosetown_ecr_eco1,max_delays_ns,19.176
rosetown_ecr_eco1,period_ns,1.176
rosetown_ecr_eco1,power_mw,78.5219
rosetown_ecr_eco1,setup_slack_ns,0.052755
rosetown_ecr_eco1,synth_cells,56685
rosetown_ecr_eco1,timed_endpoints,67083
rosetown_ecr_eco1,wire_length_um,562736
rosetown_ecr_eco2,bench_batch_cycles,9263
rosetown_ecr_eco2,cell_area_um2,11296.9
rosetown_ecr_eco2,core_area_um2,42560.9
rosetown_ecr_eco2,die_area_um2,43481.6
rosetown_ecr_eco2,excepted_endpoints,4388
rosetown_ecr_eco2,exceptions,14
rosetown_ecr_eco2,hold_slack_ns,0.006796
rosetown_ecr_eco2,max_delays_ns,19
rosetown_ecr_eco2,period_ns,1
rosetown_ecr_eco2,power_mw,91.7078
rosetown_ecr_eco2,setup_slack_ns,0.040116
rosetown_ecr_eco2,synth_cells,57145
rosetown_ecr_eco2,timed_endpoints,67087
rosetown_ecr_eco2,wire_length_um,556425
rosetown_ecr_rf,bench_batch_cycles,8842
rosetown_ecr_rf,cell_area_um2,10674.2
rosetown_ecr_rf,core_area_um2,28012.4
rosetown_ecr_rf,die_area_um2,28760.2
rosetown_ecr_rf,excepted_endpoints,4368
rosetown_ecr_rf,exceptions,14
rosetown_ecr_rf,hold_slack_ns,0.007153
rosetown_ecr_rf,max_delays_ns,19.176
rosetown_ecr_rf,period_ns,1.176
rosetown_ecr_rf,power_mw,76.9466
rosetown_ecr_rf,setup_slack_ns,0.057856
rosetown_ecr_rf,synth_cells,53156
rosetown_ecr_rf,timed_endpoints,66491
rosetown_ecr_rf,wire_length_um,449290
