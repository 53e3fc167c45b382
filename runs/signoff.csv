name,figure,value
ecr_partition,bench_batch_cycles,1038
ecr_partition,cell_area_um2,9820.11
ecr_partition,core_area_um2,34578.5
ecr_partition,die_area_um2,34989.7
ecr_partition,excepted_endpoints,0
ecr_partition,exceptions,5
ecr_partition,hold_slack_ns,0.004121
ecr_partition,period_ns,0.7407
ecr_partition,power_mw,54.7461
ecr_partition,setup_slack_ns,0.032721
ecr_partition,synth_cells,56497
ecr_partition,timed_endpoints,95791
ecr_partition,wire_length_um,540540
ecr_partition-shift,power_mw,12.1079
ecr_router,bench_batch_cycles,1038
ecr_router,cell_area_um2,6407.2
ecr_router,core_area_um2,196194
ecr_router,die_area_um2,198274
ecr_router,excepted_endpoints,15026
ecr_router,exceptions,37
ecr_router,hold_slack_ns,0.000161
ecr_router,max_delays_ns,18.2407
ecr_router,period_ns,0.7407
ecr_router,power_mw,271.086
ecr_router,setup_slack_ns,0.021365
ecr_router,synth_cells,30008
ecr_router,timed_endpoints,65726
ecr_router,wire_length_um,711899
ecr_router-shift,power_mw,59.2191
