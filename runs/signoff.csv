name,figure,value
meknes_lce,bench_evict_cycles_per_line,2
meknes_lce,bench_fetch_cycles_per_line,2
meknes_lce,bench_hit_latency_cycles,8
meknes_lce,cell_area_um2,17123.1
meknes_lce,core_area_um2,69727.7
meknes_lce,die_area_um2,70873.1
meknes_lce,excepted_endpoints,4130
meknes_lce,exceptions,16
meknes_lce,hold_slack_ns,0.013206
meknes_lce,max_delays_ns,10.9375
meknes_lce,period_ns,0.9375
meknes_lce,power_mw,129.427
meknes_lce,setup_slack_ns,0.055091
meknes_lce,synth_cells,76541
meknes_lce,timed_endpoints,87861
meknes_lce,wire_length_um,1.09739e+06
