name,figure,value
dpde,bench_accum_from_ns,45819
dpde,bench_accum_to_ns,80511
dpde,bench_capture_cycles,36889
dpde,bench_load_cycles,579
dpde,bench_shift_from_ns,781
dpde,bench_shift_to_ns,30781
dpde,bench_solve_cycles,36452
dpde,cell_area_um2,6808.5
dpde,core_area_um2,28406.5
dpde,die_area_um2,29160
dpde,excepted_endpoints,2520
dpde,exceptions,13
dpde,hold_slack_ns,0.008295
dpde,max_delays_ns,10.943
dpde,multicycles,3
dpde,period_ns,0.943
dpde,power_mw,110.289
dpde,setup_slack_ns,0.040149
dpde,synth_cells,39197
dpde,timed_endpoints,72503
dpde,wire_length_um,373691
dpde_eco,bench_accum_from_ns,45819
dpde_eco,bench_accum_to_ns,80511
dpde_eco,bench_capture_cycles,36889
dpde_eco,bench_load_cycles,579
dpde_eco,bench_shift_from_ns,781
dpde_eco,bench_shift_to_ns,30781
dpde_eco,bench_solve_cycles,36452
dpde_eco,cell_area_um2,6877.93
dpde_eco,core_area_um2,28406.5
dpde_eco,die_area_um2,29160
dpde_eco,excepted_endpoints,2544
dpde_eco,exceptions,13
dpde_eco,hold_slack_ns,0.008295
dpde_eco,max_delays_ns,10.943
dpde_eco,multicycles,3
dpde_eco,period_ns,0.943
dpde_eco,power_mw,110.339
dpde_eco,setup_slack_ns,0.033649
dpde_eco,synth_cells,38967
dpde_eco,timed_endpoints,72593
dpde_eco,wire_length_um,385775
dpde_fast,bench_accum_from_ns,41713
dpde_fast,bench_accum_to_ns,72358
dpde_fast,bench_capture_cycles,36889
dpde_fast,bench_load_cycles,653
dpde_fast,bench_shift_from_ns,781
dpde_fast,bench_shift_to_ns,30781
dpde_fast,bench_solve_cycles,36451
dpde_fast,cell_area_um2,6639.69
dpde_fast,core_area_um2,28406.5
dpde_fast,die_area_um2,29160
dpde_fast,excepted_endpoints,2550
dpde_fast,exceptions,13
dpde_fast,hold_slack_ns,0.009648
dpde_fast,max_delays_ns,10.833
dpde_fast,multicycles,3
dpde_fast,period_ns,0.833
dpde_fast,power_mw,124.28
dpde_fast,setup_slack_ns,0.032196
dpde_fast,synth_cells,39974
dpde_fast,timed_endpoints,72599
dpde_fast,wire_length_um,372767
dpde_metal,bench_accum_from_ns,45819
dpde_metal,bench_accum_to_ns,80511
dpde_metal,bench_capture_cycles,36889
dpde_metal,bench_load_cycles,579
dpde_metal,bench_shift_from_ns,781
dpde_metal,bench_shift_to_ns,30781
dpde_metal,bench_solve_cycles,36452
dpde_metal,cell_area_um2,6733.86
dpde_metal,core_area_um2,28406.5
dpde_metal,die_area_um2,29160
dpde_metal,excepted_endpoints,2574
dpde_metal,exceptions,13
dpde_metal,hold_slack_ns,0.007568
dpde_metal,max_delays_ns,10.943
dpde_metal,multicycles,3
dpde_metal,period_ns,0.943
dpde_metal,power_mw,110.457
dpde_metal,setup_slack_ns,0.039652
dpde_metal,synth_cells,39525
dpde_metal,timed_endpoints,73033
dpde_metal,wire_length_um,377637
dpde_metal_trial,bench_accum_from_ns,45819
dpde_metal_trial,bench_accum_to_ns,80511
dpde_metal_trial,bench_capture_cycles,36889
dpde_metal_trial,bench_load_cycles,579
dpde_metal_trial,bench_shift_from_ns,781
dpde_metal_trial,bench_shift_to_ns,30781
dpde_metal_trial,bench_solve_cycles,36452
dpde_metal_trial,cell_area_um2,6637.92
dpde_metal_trial,core_area_um2,28406.5
dpde_metal_trial,die_area_um2,29160
dpde_metal_trial,excepted_endpoints,2548
dpde_metal_trial,exceptions,13
dpde_metal_trial,hold_slack_ns,0.005916
dpde_metal_trial,max_delays_ns,10.943
dpde_metal_trial,multicycles,3
dpde_metal_trial,period_ns,0.943
dpde_metal_trial,power_mw,110.005
dpde_metal_trial,setup_slack_ns,0.038538
dpde_metal_trial,synth_cells,39171
dpde_metal_trial,timed_endpoints,72855
dpde_metal_trial,wire_length_um,374106
dpde_spare,bench_accum_from_ns,45819
dpde_spare,bench_accum_to_ns,80511
dpde_spare,bench_capture_cycles,36889
dpde_spare,bench_load_cycles,579
dpde_spare,bench_shift_from_ns,781
dpde_spare,bench_shift_to_ns,30781
dpde_spare,bench_solve_cycles,36452
dpde_spare,cell_area_um2,6670.29
dpde_spare,core_area_um2,28406.5
dpde_spare,die_area_um2,29160
dpde_spare,excepted_endpoints,2556
dpde_spare,exceptions,13
dpde_spare,hold_slack_ns,0.005883
dpde_spare,max_delays_ns,10.943
dpde_spare,multicycles,3
dpde_spare,period_ns,0.943
dpde_spare,power_mw,109.927
dpde_spare,setup_slack_ns,0.047367
dpde_spare,synth_cells,38967
dpde_spare,timed_endpoints,73001
dpde_spare,wire_length_um,380473
