name,figure,value
trf,bench_row_moves_per_cycle,3.403
trf,bench_window_end_ns,1766
trf,bench_window_start_ns,449
trf,cell_area_um2,13455.2
trf,core_area_um2,169912
trf,die_area_um2,171722
trf,excepted_endpoints,81
trf,exceptions,3
trf,hold_slack_ns,0.013498
trf,period_ns,1
trf,power_mw,219.469
trf,setup_slack_ns,0.016359
trf,synth_cells,41827
trf,timed_endpoints,72143
trf,wire_length_um,2.28479e+06
trf_b0,bench_row_moves_per_cycle,3.403
trf_b0,bench_window_end_ns,1766
trf_b0,bench_window_start_ns,449
trf_b0,cell_area_um2,13459.1
trf_b0,core_area_um2,169912
trf_b0,die_area_um2,171722
trf_b0,excepted_endpoints,81
trf_b0,exceptions,3
trf_b0,hold_slack_ns,0.013503
trf_b0,period_ns,1
trf_b0,power_mw,219.481
trf_b0,setup_slack_ns,0.016338
trf_b0,synth_cells,41798
trf_b0,timed_endpoints,72155
trf_b0,wire_length_um,2.28584e+06
trf_bank,bench_row_moves_per_cycle,3.403
trf_bank,bench_window_end_ns,1766
trf_bank,bench_window_start_ns,449
trf_bank,cell_area_um2,2648.25
trf_bank,core_area_um2,11187.1
trf_bank,die_area_um2,11676.4
trf_bank,excepted_endpoints,0
trf_bank,exceptions,2
trf_bank,hold_slack_ns,0.010059
trf_bank,period_ns,1
trf_bank,power_mw,20.5858
trf_bank,setup_slack_ns,0.03176
trf_bank,synth_cells,11645
trf_bank,timed_endpoints,15322
trf_bank,wire_length_um,266715
