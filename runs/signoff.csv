name,figure,value
hiu_bank,bench_read_latency_cycles,4
hiu_bank,bench_records_per_cycle,6
hiu_bank,bench_release_latency_cycles,8
hiu_bank,cell_area_um2,4257.3
hiu_bank,core_area_um2,17738
hiu_bank,die_area_um2,17748.7
hiu_bank,excepted_endpoints,14338
hiu_bank,exceptions,13
hiu_bank,hold_slack_ns,0.005695
hiu_bank,max_delays_ns,19.0416
hiu_bank,period_ns,1.0416
hiu_bank,power_mw,23.0262
hiu_bank,setup_slack_ns,0.097935
hiu_bank,synth_cells,18430
hiu_bank,timed_endpoints,33877
hiu_bank,wire_length_um,274605
hiu_bank_b0,bench_read_latency_cycles,4
hiu_bank_b0,bench_records_per_cycle,6
hiu_bank_b0,bench_release_latency_cycles,8
hiu_bank_b0,cell_area_um2,4257.3
hiu_bank_b0,core_area_um2,17738
hiu_bank_b0,die_area_um2,17748.7
hiu_bank_b0,excepted_endpoints,14338
hiu_bank_b0,exceptions,13
hiu_bank_b0,hold_slack_ns,0.005695
hiu_bank_b0,max_delays_ns,19
hiu_bank_b0,period_ns,1
hiu_bank_b0,power_mw,23.5023
hiu_bank_b0,setup_slack_ns,0.060635
hiu_bank_b0,synth_cells,18430
hiu_bank_b0,timed_endpoints,33877
hiu_bank_b0,wire_length_um,274605
hiu_bank_c0,bench_read_latency_cycles,4
hiu_bank_c0,bench_records_per_cycle,6
hiu_bank_c0,bench_release_latency_cycles,8
hiu_bank_c0,cell_area_um2,4151.03
hiu_bank_c0,core_area_um2,17738
hiu_bank_c0,die_area_um2,17748.7
hiu_bank_c0,excepted_endpoints,14338
hiu_bank_c0,exceptions,13
hiu_bank_c0,hold_slack_ns,0.003791
hiu_bank_c0,max_delays_ns,19
hiu_bank_c0,period_ns,1
hiu_bank_c0,power_mw,23.4896
hiu_bank_c0,setup_slack_ns,0.048556
hiu_bank_c0,synth_cells,18430
hiu_bank_c0,timed_endpoints,33877
hiu_bank_c0,wire_length_um,280284
hiu_top,bench_read_latency_cycles,4
hiu_top,bench_records_per_cycle,6
hiu_top,bench_records_per_cycle_step_start_random,5.973
hiu_top,bench_records_per_cycle_step_start_round_robin,5.652
hiu_top,bench_release_latency_cycles,8
hiu_top,cell_area_um2,12301.3
hiu_top,core_area_um2,207387
hiu_top,die_area_um2,207409
hiu_top,excepted_endpoints,27332
hiu_top,exceptions,17
hiu_top,hold_slack_ns,0.010761
hiu_top,max_delays_ns,15.0416
hiu_top,period_ns,1.0416
hiu_top,power_mw,198.222
hiu_top,setup_slack_ns,0.078364
hiu_top,synth_cells,45328
hiu_top,timed_endpoints,73004
hiu_top,wire_length_um,1.17183e+06
hiu_top_b0,bench_read_latency_cycles,4
hiu_top_b0,bench_records_per_cycle,6
hiu_top_b0,bench_records_per_cycle_step_start_random,5.973
hiu_top_b0,bench_records_per_cycle_step_start_round_robin,5.652
hiu_top_b0,bench_release_latency_cycles,8
hiu_top_b0,cell_area_um2,12301.3
hiu_top_b0,core_area_um2,207387
hiu_top_b0,die_area_um2,207409
hiu_top_b0,excepted_endpoints,27332
hiu_top_b0,exceptions,17
hiu_top_b0,hold_slack_ns,0.010895
hiu_top_b0,max_delays_ns,15
hiu_top_b0,period_ns,1
hiu_top_b0,power_mw,202.327
hiu_top_b0,setup_slack_ns,0.05969
hiu_top_b0,synth_cells,45328
hiu_top_b0,timed_endpoints,73004
hiu_top_b0,wire_length_um,1.17242e+06
hiu_top_c0,bench_read_latency_cycles,4
hiu_top_c0,bench_records_per_cycle,6
hiu_top_c0,bench_records_per_cycle_step_start_random,5.973
hiu_top_c0,bench_records_per_cycle_step_start_round_robin,5.652
hiu_top_c0,bench_release_latency_cycles,8
hiu_top_c0,cell_area_um2,10914.4
hiu_top_c0,core_area_um2,207387
hiu_top_c0,die_area_um2,207409
hiu_top_c0,excepted_endpoints,27332
hiu_top_c0,exceptions,17
hiu_top_c0,hold_slack_ns,0.002692
hiu_top_c0,max_delays_ns,15
hiu_top_c0,period_ns,1
hiu_top_c0,power_mw,201.584
hiu_top_c0,setup_slack_ns,0.058916
hiu_top_c0,synth_cells,45328
hiu_top_c0,timed_endpoints,73004
hiu_top_c0,wire_length_um,1.17875e+06
