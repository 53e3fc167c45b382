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
