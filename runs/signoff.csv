name,figure,value
cpk_bank,bench_count_writes_outstanding,64
cpk_bank,bench_cycles,43154
cpk_bank,bench_held_cycles,0
cpk_bank,bench_w_use_pct,94.3
cpk_bank,bench_write_gbps,11.76
cpk_bank,cell_area_um2,13593.7
cpk_bank,core_area_um2,29882
cpk_bank,die_area_um2,30119.9
cpk_bank,excepted_endpoints,0
cpk_bank,exceptions,4
cpk_bank,hold_slack_ns,0.001463
cpk_bank,period_ns,1
cpk_bank,power_mw,53.5026
cpk_bank,setup_slack_ns,0.029725
cpk_bank,synth_cells,62037
cpk_bank,timed_endpoints,135197
cpk_bank,wire_length_um,711400
terek_cpk,bench_cycles,49008
terek_cpk,bench_evict_held_cycles,0
terek_cpk,bench_w_use_pct,99.9
terek_cpk,bench_write_gbps,50.43
terek_cpk,cell_area_um2,27084.7
terek_cpk,core_area_um2,276440
terek_cpk,die_area_um2,276483
terek_cpk,excepted_endpoints,11168
terek_cpk,exceptions,16
terek_cpk,hold_slack_ns,0.002698
terek_cpk,max_delays_ns,1
terek_cpk,period_ns,1
terek_cpk,power_mw,50.8685
terek_cpk,setup_slack_ns,0.008587
terek_cpk,synth_cells,86766
terek_cpk,timed_endpoints,264010
terek_cpk,wire_length_um,3.67658e+06
