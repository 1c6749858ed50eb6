name,figure,value
adm_bank,bench_cycles,22073
adm_bank,bench_latency_cycles,7
adm_bank,bench_load_end_ns,19870
adm_bank,bench_load_start_ns,17112
adm_bank,bench_response_bits_per_cycle,3040
adm_bank,bench_scrub_sweep_cycles,3330
adm_bank,cell_area_um2,2610.74
adm_bank,core_area_um2,16964.8
adm_bank,die_area_um2,17065.8
adm_bank,excepted_endpoints,0
adm_bank,exceptions,2
adm_bank,hold_slack_ns,0.005164
adm_bank,period_ns,0.909
adm_bank,power_mw,71.3259
adm_bank,setup_slack_ns,0.066234
adm_bank,synth_cells,13642
adm_bank,timed_endpoints,23155
adm_bank,wire_length_um,146517
adm_bank-eco,bench_cycles,22073
adm_bank-eco,bench_latency_cycles,7
adm_bank-eco,bench_load_end_ns,19870
adm_bank-eco,bench_load_start_ns,17112
adm_bank-eco,bench_response_bits_per_cycle,3040
adm_bank-eco,bench_scrub_sweep_cycles,3330
adm_bank-eco,cell_area_um2,2713.45
adm_bank-eco,core_area_um2,16964.8
adm_bank-eco,die_area_um2,17065.8
adm_bank-eco,excepted_endpoints,0
adm_bank-eco,exceptions,2
adm_bank-eco,hold_slack_ns,0.007479
adm_bank-eco,period_ns,0.909
adm_bank-eco,power_mw,71.3658
adm_bank-eco,setup_slack_ns,0.034741
adm_bank-eco,synth_cells,13642
adm_bank-eco,timed_endpoints,23155
adm_bank-eco,wire_length_um,148000
lihir_adm,bench_cycles,22073
lihir_adm,bench_latency_cycles,7
lihir_adm,bench_load_end_ns,19870
lihir_adm,bench_load_start_ns,17112
lihir_adm,bench_response_bits_per_cycle,3040
lihir_adm,bench_scrub_sweep_cycles,3330
lihir_adm,cell_area_um2,5509.4
lihir_adm,core_area_um2,116008
lihir_adm,die_area_um2,116268
lihir_adm,excepted_endpoints,14132
lihir_adm,exceptions,13
lihir_adm,hold_slack_ns,0.01666
lihir_adm,max_delays_ns,14.909
lihir_adm,multicycles,3
lihir_adm,period_ns,0.909
lihir_adm,power_mw,327.024
lihir_adm,setup_slack_ns,0.017419
lihir_adm,synth_cells,20359
lihir_adm,timed_endpoints,37135
lihir_adm,wire_length_um,1.913e+06
lihir_adm-eco,bench_cycles,22073
lihir_adm-eco,bench_latency_cycles,7
lihir_adm-eco,bench_load_end_ns,19870
lihir_adm-eco,bench_load_start_ns,17112
lihir_adm-eco,bench_response_bits_per_cycle,3040
lihir_adm-eco,bench_scrub_sweep_cycles,3330
lihir_adm-eco,cell_area_um2,5794.27
lihir_adm-eco,core_area_um2,116008
lihir_adm-eco,die_area_um2,116268
lihir_adm-eco,excepted_endpoints,14132
lihir_adm-eco,exceptions,13
lihir_adm-eco,hold_slack_ns,0.017073
lihir_adm-eco,max_delays_ns,14.909
lihir_adm-eco,multicycles,3
lihir_adm-eco,period_ns,0.909
lihir_adm-eco,power_mw,328.061
lihir_adm-eco,setup_slack_ns,0.044721
lihir_adm-eco,synth_cells,20359
lihir_adm-eco,timed_endpoints,37135
lihir_adm-eco,wire_length_um,1.91628e+06
