name,figure,value
entropy_encoder,bench_coefficients_per_cycle,3
entropy_encoder,bench_dense_in_step_coefficients_per_cycle,3
entropy_encoder,bench_density_half_coefficients_per_cycle,2.975
entropy_encoder,bench_density_mix_coefficients_per_cycle,2.266
entropy_encoder,bench_density_one_coefficients_per_cycle,2.002
entropy_encoder,bench_density_two_coefficients_per_cycle,1.368
entropy_encoder,bench_edge_dense_coefficients_per_cycle,2.643
entropy_encoder,bench_mixed_layer_coefficients_per_cycle,2.14
entropy_encoder,bench_table_build_cycles,2409
entropy_encoder,cell_area_um2,22858.3
entropy_encoder,core_area_um2,61562.6
entropy_encoder,die_area_um2,62669.4
entropy_encoder,excepted_endpoints,46572
entropy_encoder,exceptions,8
entropy_encoder,hold_slack_ns,0.000789
entropy_encoder,max_delays_ns,1.111
entropy_encoder,period_ns,1.111
entropy_encoder,power_mw,142.183
entropy_encoder,setup_slack_ns,0.01187
entropy_encoder,synth_cells,150190
entropy_encoder,timed_endpoints,189098
entropy_encoder,wire_length_um,918884
