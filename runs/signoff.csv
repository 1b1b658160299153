name,figure,value
bachata_knn,bench_lane_evals_per_cycle,0.803485
bachata_knn,cell_area_um2,11416.1
bachata_knn,cell_power_mw,38.7747
bachata_knn,core_area_um2,24499.1
bachata_knn,die_area_um2,25194.2
bachata_knn,excepted_endpoints,5252
bachata_knn,exceptions,16
bachata_knn,hold_slack_ns,0.00248
bachata_knn,max_delays_ns,5.7407
bachata_knn,period_ns,0.7407
bachata_knn,power_mw,112.928
bachata_knn,setup_slack_ns,0.044312
bachata_knn,synth_cells,67973
bachata_knn,timed_endpoints,70782
bachata_knn,wire_length_um,604495
