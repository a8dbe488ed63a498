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
