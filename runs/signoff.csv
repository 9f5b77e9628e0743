name,figure,value
trf,bench_row_moves_per_cycle,3.43
trf,bench_window_end_ns,1758
trf,bench_window_start_ns,452
trf,cell_area_um2,13902.4
trf,core_area_um2,169912
trf,die_area_um2,171722
trf,excepted_endpoints,81
trf,exceptions,2
trf,hold_slack_ns,0.012084
trf,period_ns,1
trf,power_mw,184.579
trf,setup_slack_ns,0.01319
trf,synth_cells,42913
trf,timed_endpoints,91007
trf,wire_length_um,2.31026e+06
trf_b0,bench_row_moves_per_cycle,3.43
trf_b0,bench_window_end_ns,1758
trf_b0,bench_window_start_ns,452
trf_b0,cell_area_um2,13905.3
trf_b0,core_area_um2,169912
trf_b0,die_area_um2,171722
trf_b0,excepted_endpoints,81
trf_b0,exceptions,2
trf_b0,hold_slack_ns,0.012084
trf_b0,period_ns,1
trf_b0,power_mw,184.595
trf_b0,setup_slack_ns,0.013192
trf_b0,synth_cells,42970
trf_b0,timed_endpoints,91022
trf_b0,wire_length_um,2.31051e+06
trf_b1,bench_row_moves_per_cycle,3.43
trf_b1,bench_window_end_ns,1758
trf_b1,bench_window_start_ns,452
trf_b1,cell_area_um2,13905.3
trf_b1,core_area_um2,169912
trf_b1,die_area_um2,171722
trf_b1,excepted_endpoints,81
trf_b1,exceptions,2
trf_b1,hold_slack_ns,0.012084
trf_b1,period_ns,1
trf_b1,power_mw,184.595
trf_b1,setup_slack_ns,0.013192
trf_b1,synth_cells,42872
trf_b1,timed_endpoints,91022
trf_b1,wire_length_um,2.31054e+06
trf_bank,bench_row_moves_per_cycle,3.43
trf_bank,bench_window_end_ns,1758
trf_bank,bench_window_start_ns,452
trf_bank,cell_area_um2,2633.92
trf_bank,core_area_um2,11187.1
trf_bank,die_area_um2,11676.4
trf_bank,excepted_endpoints,0
trf_bank,exceptions,1
trf_bank,hold_slack_ns,0.017834
trf_bank,period_ns,1
trf_bank,power_mw,16.0151
trf_bank,setup_slack_ns,0.0629
trf_bank,synth_cells,11647
trf_bank,timed_endpoints,18656
trf_bank,wire_length_um,268605
