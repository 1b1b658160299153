name,figure,value
bachata_knn,bench_lane_evals_per_cycle,0.803485
bachata_knn,cell_area_um2,11125.6
bachata_knn,cell_power_mw,34.7377
bachata_knn,core_area_um2,24499.1
bachata_knn,die_area_um2,25194.2
bachata_knn,excepted_endpoints,5254
bachata_knn,exceptions,16
bachata_knn,hold_slack_ns,0.002037
bachata_knn,max_delays_ns,5.7407
bachata_knn,period_ns,0.7407
bachata_knn,power_mw,108.827
bachata_knn,setup_slack_ns,0.093095
bachata_knn,synth_cells,68189
bachata_knn,timed_endpoints,67377
bachata_knn,wire_length_um,607256
bachata_knn_1500,bench_lane_evals_per_cycle,0.803485
bachata_knn_1500,cell_area_um2,11125.6
bachata_knn_1500,cell_power_mw,38.5585
bachata_knn_1500,core_area_um2,24499.1
bachata_knn_1500,die_area_um2,25194.2
bachata_knn_1500,excepted_endpoints,5254
bachata_knn_1500,exceptions,16
bachata_knn_1500,hold_slack_ns,0.002037
bachata_knn_1500,max_delays_ns,5.6667
bachata_knn_1500,period_ns,0.6667
bachata_knn_1500,power_mw,120.789
bachata_knn_1500,setup_slack_ns,0.019095
bachata_knn_1500,synth_cells,68189
bachata_knn_1500,timed_endpoints,67377
bachata_knn_1500,wire_length_um,607256
