name,figure,value
snowbell_rfa,bench_cycles,6513
snowbell_rfa,bench_hunt_lock_cycles,4106
snowbell_rfa,bench_line_rate_pct,100
snowbell_rfa,bench_return_rate_pct,100
snowbell_rfa,cell_area_um2,11152.4
snowbell_rfa,core_area_um2,40602.4
snowbell_rfa,die_area_um2,42834.4
snowbell_rfa,excepted_endpoints,1286
snowbell_rfa,exceptions,31
snowbell_rfa,hold_slack_ns,0.002284
snowbell_rfa,max_delays_ns,12.25
snowbell_rfa,period_ns,1
snowbell_rfa,power_mw,96.4994
snowbell_rfa,setup_slack_ns,0.057221
snowbell_rfa,synth_cells,55696
snowbell_rfa,timed_endpoints,68936
snowbell_rfa,wire_length_um,583834
