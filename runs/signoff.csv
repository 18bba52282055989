name,figure,value
cpk_bank,bench_cycles,25757
cpk_bank,bench_evict_held_cycles,0
cpk_bank,bench_w_use_pct,96.2
cpk_bank,bench_write_gbps,48.34
cpk_bank,cell_area_um2,11851.9
cpk_bank,core_area_um2,27145.6
cpk_bank,die_area_um2,27383.6
cpk_bank,excepted_endpoints,0
cpk_bank,exceptions,4
cpk_bank,hold_slack_ns,0.002009
cpk_bank,period_ns,1
cpk_bank,power_mw,44.8814
cpk_bank,setup_slack_ns,0.041238
cpk_bank,synth_cells,54364
cpk_bank,timed_endpoints,118186
cpk_bank,wire_length_um,619405
