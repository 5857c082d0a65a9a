name,figure,value
btrx_part,bench_lost_bursts,0
btrx_part,bench_reread_cycles,5781
btrx_part,cell_area_um2,1.81731e+06
btrx_part,core_area_um2,4.83106e+06
btrx_part,die_area_um2,4.86695e+06
btrx_part,excepted_endpoints,0
btrx_part,exceptions,4
btrx_part,hold_slack_ns,0.046433
btrx_part,period_ns,9.708
btrx_part,power_mw,78.314
btrx_part,setup_slack_ns,0.708181
btrx_part,synth_cells,110207
btrx_part,timed_endpoints,74882
btrx_part,wire_length_um,4.43826e+06
btrx_top,bench_lost_bursts,0
btrx_top,bench_reread_cycles,5781
btrx_top,cell_area_um2,335294
btrx_top,core_area_um2,2.12084e+07
btrx_top,die_area_um2,2.12827e+07
btrx_top,excepted_endpoints,1136
btrx_top,exceptions,14
btrx_top,hold_slack_ns,0.020989
btrx_top,max_delays_ns,9.708
btrx_top,period_ns,9.708
btrx_top,power_mw,323.387
btrx_top,setup_slack_ns,0.411316
btrx_top,synth_cells,8662
btrx_top,timed_endpoints,13345
btrx_top,wire_length_um,1.76621e+06
