name,figure,value
ecr_partition,bench_batch_cycles,1038
ecr_partition,cell_area_um2,9964.34
ecr_partition,core_area_um2,34578.5
ecr_partition,die_area_um2,34989.7
ecr_partition,excepted_endpoints,0
ecr_partition,exceptions,5
ecr_partition,hold_slack_ns,0.008187
ecr_partition,period_ns,0.7407
ecr_partition,power_mw,54.5636
ecr_partition,setup_slack_ns,0.024871
ecr_partition,synth_cells,56497
ecr_partition,timed_endpoints,95791
ecr_partition,wire_length_um,538302
ecr_partition-shift,bench_batch_cycles,1038
ecr_partition-shift,cell_area_um2,9964.34
ecr_partition-shift,core_area_um2,34578.5
ecr_partition-shift,die_area_um2,34989.7
ecr_partition-shift,excepted_endpoints,0
ecr_partition-shift,exceptions,5
ecr_partition-shift,hold_slack_ns,0.008187
ecr_partition-shift,period_ns,0.7407
ecr_partition-shift,power_mw,31.6635
ecr_partition-shift,setup_slack_ns,0.024871
ecr_partition-shift,synth_cells,56497
ecr_partition-shift,timed_endpoints,95791
ecr_partition-shift,wire_length_um,538302
ecr_router,bench_batch_cycles,1038
ecr_router,cell_area_um2,6550.31
ecr_router,core_area_um2,196194
ecr_router,die_area_um2,198274
ecr_router,excepted_endpoints,14962
ecr_router,exceptions,37
ecr_router,hold_slack_ns,0.004156
ecr_router,max_delays_ns,18.2407
ecr_router,period_ns,0.7407
ecr_router,power_mw,269.678
ecr_router,setup_slack_ns,0.002539
ecr_router,synth_cells,30010
ecr_router,timed_endpoints,65726
ecr_router,wire_length_um,710990
ecr_router-shift,bench_batch_cycles,1038
ecr_router-shift,cell_area_um2,6550.31
ecr_router-shift,core_area_um2,196194
ecr_router-shift,die_area_um2,198274
ecr_router-shift,excepted_endpoints,14962
ecr_router-shift,exceptions,37
ecr_router-shift,hold_slack_ns,0.004156
ecr_router-shift,max_delays_ns,18.2407
ecr_router-shift,period_ns,0.7407
ecr_router-shift,power_mw,153.674
ecr_router-shift,setup_slack_ns,0.002539
ecr_router-shift,synth_cells,30010
ecr_router-shift,timed_endpoints,65726
ecr_router-shift,wire_length_um,710990
