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
meknes_lce_eco1,bench_evict_cycles_per_line,2
meknes_lce_eco1,bench_fetch_cycles_per_line,2
meknes_lce_eco1,bench_hit_latency_cycles,8
meknes_lce_eco1,cell_area_um2,17135.8
meknes_lce_eco1,core_area_um2,69727.7
meknes_lce_eco1,die_area_um2,70873.1
meknes_lce_eco1,excepted_endpoints,4138
meknes_lce_eco1,exceptions,16
meknes_lce_eco1,hold_slack_ns,0.013215
meknes_lce_eco1,max_delays_ns,10.9375
meknes_lce_eco1,period_ns,0.9375
meknes_lce_eco1,power_mw,130.993
meknes_lce_eco1,setup_slack_ns,0.055096
meknes_lce_eco1,synth_cells,76803
meknes_lce_eco1,timed_endpoints,87866
meknes_lce_eco1,wire_length_um,1.09827e+06
meknes_lce_eco2,bench_evict_cycles_per_line,2
meknes_lce_eco2,bench_fetch_cycles_per_line,2
meknes_lce_eco2,bench_hit_latency_cycles,8
meknes_lce_eco2,cell_area_um2,15619.9
meknes_lce_eco2,core_area_um2,69727.7
meknes_lce_eco2,die_area_um2,70873.1
meknes_lce_eco2,excepted_endpoints,4358
meknes_lce_eco2,exceptions,24
meknes_lce_eco2,hold_slack_ns,0.003555
meknes_lce_eco2,max_delays_ns,10.9375
meknes_lce_eco2,period_ns,0.9375
meknes_lce_eco2,power_mw,129.473
meknes_lce_eco2,setup_slack_ns,0.055109
meknes_lce_eco2,synth_cells,76803
meknes_lce_eco2,timed_endpoints,131795
meknes_lce_eco2,wire_length_um,1.08655e+06
meknes_lce_r13,bench_evict_cycles_per_line,2
meknes_lce_r13,bench_fetch_cycles_per_line,2
meknes_lce_r13,bench_hit_latency_cycles,8
meknes_lce_r13,cell_area_um2,16577
meknes_lce_r13,core_area_um2,69727.7
meknes_lce_r13,die_area_um2,70873.1
meknes_lce_r13,excepted_endpoints,74253
meknes_lce_r13,exceptions,25
meknes_lce_r13,hold_slack_ns,0.004558
meknes_lce_r13,max_delays_ns,10.9375
meknes_lce_r13,period_ns,0.9375
meknes_lce_r13,power_mw,130.841
meknes_lce_r13,setup_slack_ns,0.053281
meknes_lce_r13,synth_cells,80082
meknes_lce_r13,timed_endpoints,168055
meknes_lce_r13,wire_length_um,1.11419e+06
meknes_lce_r14,bench_evict_cycles_per_line,2
meknes_lce_r14,bench_fetch_cycles_per_line,2
meknes_lce_r14,bench_hit_latency_cycles,8
meknes_lce_r14,cell_area_um2,16471.1
meknes_lce_r14,core_area_um2,69727.7
meknes_lce_r14,die_area_um2,70873.1
meknes_lce_r14,excepted_endpoints,74290
meknes_lce_r14,exceptions,25
meknes_lce_r14,hold_slack_ns,0.002317
meknes_lce_r14,max_delays_ns,10.9375
meknes_lce_r14,period_ns,0.9375
meknes_lce_r14,power_mw,130.814
meknes_lce_r14,setup_slack_ns,0.05058
meknes_lce_r14,synth_cells,80532
meknes_lce_r14,timed_endpoints,168105
meknes_lce_r14,wire_length_um,1.12364e+06
meknes_lce_r15,bench_evict_cycles_per_line,2
meknes_lce_r15,bench_fetch_cycles_per_line,2
meknes_lce_r15,bench_hit_latency_cycles,8
meknes_lce_r15,cell_area_um2,18054
meknes_lce_r15,core_area_um2,69727.7
meknes_lce_r15,die_area_um2,70873.1
meknes_lce_r15,excepted_endpoints,79450
meknes_lce_r15,exceptions,25
meknes_lce_r15,hold_slack_ns,0.003814
meknes_lce_r15,max_delays_ns,10.9375
meknes_lce_r15,period_ns,0.9375
meknes_lce_r15,power_mw,132.868
meknes_lce_r15,setup_slack_ns,0.052258
meknes_lce_r15,synth_cells,87260
meknes_lce_r15,timed_endpoints,178982
meknes_lce_r15,wire_length_um,1.22187e+06
