name,figure,value
dpde,bench_accum_from_ns,45819
dpde,bench_accum_to_ns,80511
dpde,bench_capture_cycles,36889
dpde,bench_load_cycles,579
dpde,bench_shift_from_ns,781
dpde,bench_shift_to_ns,30781
dpde,bench_solve_cycles,36452
dpde,cell_area_um2,6721.5
dpde,core_area_um2,28406.5
dpde,die_area_um2,29160
dpde,excepted_endpoints,2512
dpde,exceptions,13
dpde,hold_slack_ns,0.007275
dpde,max_delays_ns,10.943
dpde,multicycles,3
dpde,period_ns,0.943
dpde,power_mw,110.025
dpde,setup_slack_ns,0.041606
dpde,synth_cells,38941
dpde,timed_endpoints,72351
dpde,wire_length_um,361415
