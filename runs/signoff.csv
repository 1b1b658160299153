name,figure,value
bachata_knn,bench_lane_evals_per_cycle,0.803485
bachata_knn,cell_area_um2,11490.4
bachata_knn,cell_power_mw,39.0131
bachata_knn,core_area_um2,24499.1
bachata_knn,die_area_um2,25194.2
bachata_knn,excepted_endpoints,5252
bachata_knn,exceptions,16
bachata_knn,hold_slack_ns,0.001971
bachata_knn,max_delays_ns,5.7407
bachata_knn,period_ns,0.7407
bachata_knn,power_mw,113.202
bachata_knn,setup_slack_ns,0.043829
bachata_knn,synth_cells,68247
bachata_knn,timed_endpoints,70798
bachata_knn,wire_length_um,602657
bachata_knn-eco14,bench_lane_evals_per_cycle,0.803485
bachata_knn-eco14,cell_area_um2,11490.4
bachata_knn-eco14,cell_power_mw,39.0164
bachata_knn-eco14,core_area_um2,24499.1
bachata_knn-eco14,die_area_um2,25194.2
bachata_knn-eco14,excepted_endpoints,5252
bachata_knn-eco14,exceptions,16
bachata_knn-eco14,hold_slack_ns,0.001971
bachata_knn-eco14,max_delays_ns,5.7407
bachata_knn-eco14,period_ns,0.7407
bachata_knn-eco14,power_mw,113.205
bachata_knn-eco14,setup_slack_ns,0.043829
bachata_knn-eco14,synth_cells,70731
bachata_knn-eco14,timed_endpoints,70802
bachata_knn-eco14,wire_length_um,602759
