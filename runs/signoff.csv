name,figure,value
snowbell_rfa,bench_cycles,6513
snowbell_rfa,bench_hunt_lock_cycles,4106
snowbell_rfa,bench_line_rate_pct,100
snowbell_rfa,bench_return_rate_pct,100
snowbell_rfa,cell_area_um2,11272.3
snowbell_rfa,core_area_um2,40602.4
snowbell_rfa,die_area_um2,42834.4
snowbell_rfa,excepted_endpoints,1286
snowbell_rfa,exceptions,31
snowbell_rfa,hold_slack_ns,0.006014
snowbell_rfa,max_delays_ns,12.25
snowbell_rfa,period_ns,1
snowbell_rfa,power_mw,96.3749
snowbell_rfa,setup_slack_ns,0.045519
snowbell_rfa,synth_cells,56943
snowbell_rfa,timed_endpoints,69046
snowbell_rfa,wire_length_um,591102
snowbell_rfa_1100,bench_cycles,6593
snowbell_rfa_1100,bench_hunt_lock_cycles,4127
snowbell_rfa_1100,bench_line_rate_pct,100
snowbell_rfa_1100,bench_return_rate_pct,100
snowbell_rfa_1100,cell_area_um2,11250.9
snowbell_rfa_1100,core_area_um2,40602.4
snowbell_rfa_1100,die_area_um2,42834.4
snowbell_rfa_1100,excepted_endpoints,1286
snowbell_rfa_1100,exceptions,31
snowbell_rfa_1100,hold_slack_ns,0.006219
snowbell_rfa_1100,max_delays_ns,12.045
snowbell_rfa_1100,period_ns,0.909
snowbell_rfa_1100,power_mw,105.294
snowbell_rfa_1100,setup_slack_ns,0.050386
snowbell_rfa_1100,synth_cells,55614
snowbell_rfa_1100,timed_endpoints,69046
snowbell_rfa_1100,wire_length_um,588272
snowbell_rfa_compact,bench_cycles,6513
snowbell_rfa_compact,bench_hunt_lock_cycles,4106
snowbell_rfa_compact,bench_line_rate_pct,100
snowbell_rfa_compact,bench_return_rate_pct,100
snowbell_rfa_compact,cell_area_um2,11244.1
snowbell_rfa_compact,core_area_um2,35412
snowbell_rfa_compact,die_area_um2,37498.5
snowbell_rfa_compact,excepted_endpoints,1286
snowbell_rfa_compact,exceptions,31
snowbell_rfa_compact,hold_slack_ns,0.005224
snowbell_rfa_compact,max_delays_ns,12.25
snowbell_rfa_compact,period_ns,1
snowbell_rfa_compact,power_mw,96.4949
snowbell_rfa_compact,setup_slack_ns,0.055223
snowbell_rfa_compact,synth_cells,56720
snowbell_rfa_compact,timed_endpoints,69040
snowbell_rfa_compact,wire_length_um,604295
snowbell_rfa_eco1,bench_cycles,6513
snowbell_rfa_eco1,bench_hunt_lock_cycles,4106
snowbell_rfa_eco1,bench_line_rate_pct,100
snowbell_rfa_eco1,bench_return_rate_pct,100
snowbell_rfa_eco1,cell_area_um2,11272.3
snowbell_rfa_eco1,core_area_um2,40602.4
snowbell_rfa_eco1,die_area_um2,42834.4
snowbell_rfa_eco1,excepted_endpoints,1286
snowbell_rfa_eco1,exceptions,31
snowbell_rfa_eco1,hold_slack_ns,0.006014
snowbell_rfa_eco1,max_delays_ns,12.25
snowbell_rfa_eco1,period_ns,1
snowbell_rfa_eco1,power_mw,96.375
snowbell_rfa_eco1,setup_slack_ns,0.045518
snowbell_rfa_eco1,synth_cells,56720
snowbell_rfa_eco1,timed_endpoints,69046
snowbell_rfa_eco1,wire_length_um,591267
snowbell_rfa_rev2,bench_cycles,6513
snowbell_rfa_rev2,bench_hunt_lock_cycles,4106
snowbell_rfa_rev2,bench_line_rate_pct,100
snowbell_rfa_rev2,bench_return_rate_pct,100
snowbell_rfa_rev2,cell_area_um2,10707.2
snowbell_rfa_rev2,core_area_um2,40602.4
snowbell_rfa_rev2,die_area_um2,42834.4
snowbell_rfa_rev2,excepted_endpoints,5694
snowbell_rfa_rev2,exceptions,35
snowbell_rfa_rev2,hold_slack_ns,0.006056
snowbell_rfa_rev2,max_delays_ns,18.25
snowbell_rfa_rev2,period_ns,1
snowbell_rfa_rev2,power_mw,91.7393
snowbell_rfa_rev2,setup_slack_ns,0.08021
snowbell_rfa_rev2,synth_cells,51094
snowbell_rfa_rev2,timed_endpoints,69383
snowbell_rfa_rev2,wire_length_um,572201
snowbell_rfa_sram64,bench_cycles,6513
snowbell_rfa_sram64,bench_hunt_lock_cycles,4106
snowbell_rfa_sram64,bench_line_rate_pct,100
snowbell_rfa_sram64,bench_return_rate_pct,100
snowbell_rfa_sram64,cell_area_um2,11337.6
snowbell_rfa_sram64,core_area_um2,40602.4
snowbell_rfa_sram64,die_area_um2,42834.4
snowbell_rfa_sram64,excepted_endpoints,1286
snowbell_rfa_sram64,exceptions,31
snowbell_rfa_sram64,hold_slack_ns,0.003341
snowbell_rfa_sram64,max_delays_ns,12.25
snowbell_rfa_sram64,period_ns,1
snowbell_rfa_sram64,power_mw,140.505
snowbell_rfa_sram64,setup_slack_ns,0.053239
snowbell_rfa_sram64,synth_cells,57074
snowbell_rfa_sram64,timed_endpoints,69206
snowbell_rfa_sram64,wire_length_um,583425
