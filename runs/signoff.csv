name,figure,value
snowbell_rfa,bench_cycles,6513
snowbell_rfa,bench_hunt_lock_cycles,4106
snowbell_rfa,bench_line_rate_pct,100
snowbell_rfa,bench_return_rate_pct,100
snowbell_rfa,cell_area_um2,11254.6
snowbell_rfa,core_area_um2,40602.4
snowbell_rfa,die_area_um2,42834.4
snowbell_rfa,excepted_endpoints,1286
snowbell_rfa,exceptions,31
snowbell_rfa,hold_slack_ns,0.000698
snowbell_rfa,max_delays_ns,12.25
snowbell_rfa,period_ns,1
snowbell_rfa,power_mw,96.3422
snowbell_rfa,setup_slack_ns,0.072197
snowbell_rfa,synth_cells,55696
snowbell_rfa,timed_endpoints,69038
snowbell_rfa,wire_length_um,597227
snowbell_rfa_1100,bench_cycles,6593
snowbell_rfa_1100,bench_hunt_lock_cycles,4127
snowbell_rfa_1100,bench_line_rate_pct,100
snowbell_rfa_1100,bench_return_rate_pct,100
snowbell_rfa_1100,cell_area_um2,11239.4
snowbell_rfa_1100,core_area_um2,40602.4
snowbell_rfa_1100,die_area_um2,42834.4
snowbell_rfa_1100,excepted_endpoints,1286
snowbell_rfa_1100,exceptions,31
snowbell_rfa_1100,hold_slack_ns,0.005818
snowbell_rfa_1100,max_delays_ns,12.045
snowbell_rfa_1100,period_ns,0.909
snowbell_rfa_1100,power_mw,105.023
snowbell_rfa_1100,setup_slack_ns,0.042679
snowbell_rfa_1100,synth_cells,55553
snowbell_rfa_1100,timed_endpoints,69038
snowbell_rfa_1100,wire_length_um,586597
snowbell_rfa_compact,bench_cycles,6513
snowbell_rfa_compact,bench_hunt_lock_cycles,4106
snowbell_rfa_compact,bench_line_rate_pct,100
snowbell_rfa_compact,bench_return_rate_pct,100
snowbell_rfa_compact,cell_area_um2,11256.1
snowbell_rfa_compact,core_area_um2,35412
snowbell_rfa_compact,die_area_um2,37498.5
snowbell_rfa_compact,excepted_endpoints,1286
snowbell_rfa_compact,exceptions,31
snowbell_rfa_compact,hold_slack_ns,0.003943
snowbell_rfa_compact,max_delays_ns,12.25
snowbell_rfa_compact,period_ns,1
snowbell_rfa_compact,power_mw,96.7874
snowbell_rfa_compact,setup_slack_ns,0.114776
snowbell_rfa_compact,synth_cells,55748
snowbell_rfa_compact,timed_endpoints,69032
snowbell_rfa_compact,wire_length_um,589484
snowbell_rfa_eco1,bench_cycles,6513
snowbell_rfa_eco1,bench_hunt_lock_cycles,4106
snowbell_rfa_eco1,bench_line_rate_pct,100
snowbell_rfa_eco1,bench_return_rate_pct,100
snowbell_rfa_eco1,cell_area_um2,11254.6
snowbell_rfa_eco1,core_area_um2,40602.4
snowbell_rfa_eco1,die_area_um2,42834.4
snowbell_rfa_eco1,excepted_endpoints,1286
snowbell_rfa_eco1,exceptions,31
snowbell_rfa_eco1,hold_slack_ns,0.000697
snowbell_rfa_eco1,max_delays_ns,12.25
snowbell_rfa_eco1,period_ns,1
snowbell_rfa_eco1,power_mw,96.3423
snowbell_rfa_eco1,setup_slack_ns,0.072197
snowbell_rfa_eco1,synth_cells,55748
snowbell_rfa_eco1,timed_endpoints,69038
snowbell_rfa_eco1,wire_length_um,597398
snowbell_rfa_sram64,bench_cycles,6513
snowbell_rfa_sram64,bench_hunt_lock_cycles,4106
snowbell_rfa_sram64,bench_line_rate_pct,100
snowbell_rfa_sram64,bench_return_rate_pct,100
snowbell_rfa_sram64,cell_area_um2,11373.2
snowbell_rfa_sram64,core_area_um2,40602.4
snowbell_rfa_sram64,die_area_um2,42834.4
snowbell_rfa_sram64,excepted_endpoints,1286
snowbell_rfa_sram64,exceptions,31
snowbell_rfa_sram64,hold_slack_ns,0.004534
snowbell_rfa_sram64,max_delays_ns,12.25
snowbell_rfa_sram64,period_ns,1
snowbell_rfa_sram64,power_mw,140.802
snowbell_rfa_sram64,setup_slack_ns,0.045008
snowbell_rfa_sram64,synth_cells,57532
snowbell_rfa_sram64,timed_endpoints,69198
snowbell_rfa_sram64,wire_length_um,582308
