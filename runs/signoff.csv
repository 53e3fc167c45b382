name,figure,value
ecr_partition,bench_batch_cycles,1038
ecr_partition,cell_area_um2,9842.49
ecr_partition,core_area_um2,34931.1
ecr_partition,die_area_um2,35760.7
ecr_partition,excepted_endpoints,0
ecr_partition,exceptions,5
ecr_partition,hold_slack_ns,0.008102
ecr_partition,period_ns,0.7407
ecr_partition,power_mw,54.4968
ecr_partition,setup_slack_ns,0.02988
ecr_partition,synth_cells,56497
ecr_partition,timed_endpoints,95791
ecr_partition,wire_length_um,542726
ecr_partition-shift,power_mw,12.185
ecr_router,bench_batch_cycles,1038
ecr_router,cell_area_um2,6838.95
ecr_router,core_area_um2,199767
ecr_router,die_area_um2,201900
ecr_router,excepted_endpoints,12978
ecr_router,exceptions,36
ecr_router,hold_slack_ns,-0.02098
ecr_router,max_delays_ns,18.2407
ecr_router,period_ns,0.7407
ecr_router,power_mw,263.719
ecr_router,setup_slack_ns,0.006621
ecr_router,synth_cells,30963
ecr_router,timed_endpoints,66727
ecr_router,wire_length_um,707341
ecr_router-shift,power_mw,229.201
