name,figure,value
cfm,bench_bist_cycles,5640
cfm,bench_bist_end_ns,53424
cfm,bench_bist_start_ns,5427
cfm,bench_latency_cycles,7
cfm,bench_signatures_per_kcycle,998
cfm,cell_area_um2,661336
cfm,core_area_um2,4.40234e+06
cfm,die_area_um2,4.49579e+06
cfm,excepted_endpoints,1772
cfm,exceptions,23
cfm,hold_slack_ns,0.048698
cfm,max_delays_ns,68.51
cfm,period_ns,8.51
cfm,power_mw,89.5281
cfm,setup_slack_ns,0.337416
cfm,synth_cells,22744
cfm,timed_endpoints,69176
cfm,wire_length_um,2.46122e+06
cfm125,bench_bist_cycles,5640
cfm125,bench_bist_end_ns,50222
cfm125,bench_bist_start_ns,5102
cfm125,bench_latency_cycles,7
cfm125,bench_signatures_per_kcycle,998
cfm125,cell_area_um2,659407
cfm125,core_area_um2,4.40234e+06
cfm125,die_area_um2,4.49579e+06
cfm125,excepted_endpoints,1772
cfm125,exceptions,23
cfm125,hold_slack_ns,0.051807
cfm125,max_delays_ns,68
cfm125,period_ns,8
cfm125,power_mw,95.4107
cfm125,setup_slack_ns,0.185961
cfm125,synth_cells,21961
cfm125,timed_endpoints,69176
cfm125,wire_length_um,2.50527e+06
cfm125_metal,bench_bist_cycles,5640
cfm125_metal,bench_bist_end_ns,50222
cfm125_metal,bench_bist_start_ns,5102
cfm125_metal,bench_latency_cycles,7
cfm125_metal,bench_signatures_per_kcycle,998
cfm125_metal,cell_area_um2,704227
cfm125_metal,core_area_um2,4.40234e+06
cfm125_metal,die_area_um2,4.49579e+06
cfm125_metal,excepted_endpoints,1772
cfm125_metal,exceptions,23
cfm125_metal,hold_slack_ns,0.051802
cfm125_metal,max_delays_ns,68
cfm125_metal,period_ns,8
cfm125_metal,power_mw,95.4215
cfm125_metal,setup_slack_ns,0.185854
cfm125_metal,synth_cells,21725
cfm125_metal,timed_endpoints,69180
cfm125_metal,wire_length_um,2.51747e+06
cfm125_spares,bench_bist_cycles,5640
cfm125_spares,bench_bist_end_ns,50222
cfm125_spares,bench_bist_start_ns,5102
cfm125_spares,bench_latency_cycles,7
cfm125_spares,bench_signatures_per_kcycle,998
cfm125_spares,cell_area_um2,704227
cfm125_spares,core_area_um2,4.40234e+06
cfm125_spares,die_area_um2,4.49579e+06
cfm125_spares,excepted_endpoints,1772
cfm125_spares,exceptions,23
cfm125_spares,hold_slack_ns,0.051806
cfm125_spares,max_delays_ns,68
cfm125_spares,period_ns,8
cfm125_spares,power_mw,95.4112
cfm125_spares,setup_slack_ns,0.185939
cfm125_spares,synth_cells,21961
cfm125_spares,timed_endpoints,69176
cfm125_spares,wire_length_um,2.51601e+06
cfm131,bench_bist_cycles,5640
cfm131,bench_bist_end_ns,50142
cfm131,bench_bist_start_ns,5022
cfm131,bench_latency_cycles,7
cfm131,bench_signatures_per_kcycle,998
cfm131,cell_area_um2,702605
cfm131,core_area_um2,4.40234e+06
cfm131,die_area_um2,4.49579e+06
cfm131,excepted_endpoints,1804
cfm131,exceptions,24
cfm131,hold_slack_ns,0.082697
cfm131,max_delays_ns,73.1
cfm131,period_ns,8
cfm131,power_mw,95.8927
cfm131,setup_slack_ns,0.382657
cfm131,synth_cells,21858
cfm131,timed_endpoints,69220
cfm131,wire_length_um,2.47028e+06
cfm6,bench_bist_cycles,5640
cfm6,bench_bist_end_ns,50142
cfm6,bench_bist_start_ns,5022
cfm6,bench_latency_cycles,7
cfm6,bench_signatures_per_kcycle,998
cfm6,cell_area_um2,748498
cfm6,core_area_um2,5.12928e+06
cfm6,die_area_um2,5.23033e+06
cfm6,excepted_endpoints,1824
cfm6,exceptions,24
cfm6,hold_slack_ns,0.036226
cfm6,max_delays_ns,73.1
cfm6,period_ns,8
cfm6,power_mw,112.559
cfm6,setup_slack_ns,0.652677
cfm6,synth_cells,22467
cfm6,timed_endpoints,71688
cfm6,wire_length_um,2.80936e+06
cfm6_power,bench_bist_cycles,5640
cfm6_power,bench_bist_end_ns,50142
cfm6_power,bench_bist_start_ns,5022
cfm6_power,bench_latency_cycles,7
cfm6_power,bench_signatures_per_kcycle,998
cfm6_power,cell_area_um2,862283
cfm6_power,core_area_um2,5.12928e+06
cfm6_power,die_area_um2,5.23033e+06
cfm6_power,excepted_endpoints,1824
cfm6_power,exceptions,24
cfm6_power,hold_slack_ns,0.084239
cfm6_power,max_delays_ns,73.1
cfm6_power,period_ns,8
cfm6_power,power_mw,113.5
cfm6_power,setup_slack_ns,0.267224
cfm6_power,synth_cells,26100
cfm6_power,timed_endpoints,84232
cfm6_power,wire_length_um,3.30889e+06
cfm_eco,bench_bist_cycles,5640
cfm_eco,bench_bist_end_ns,53424
cfm_eco,bench_bist_start_ns,5427
cfm_eco,bench_latency_cycles,7
cfm_eco,bench_signatures_per_kcycle,998
cfm_eco,cell_area_um2,661643
cfm_eco,core_area_um2,4.40234e+06
cfm_eco,die_area_um2,4.49579e+06
cfm_eco,excepted_endpoints,1772
cfm_eco,exceptions,23
cfm_eco,hold_slack_ns,0.050409
cfm_eco,max_delays_ns,68.51
cfm_eco,period_ns,8.51
cfm_eco,power_mw,89.5395
cfm_eco,setup_slack_ns,0.253152
cfm_eco,synth_cells,22504
cfm_eco,timed_endpoints,69176
cfm_eco,wire_length_um,2.49724e+06
