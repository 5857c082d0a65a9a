name,figure,value
btrx_part,bench_lost_bursts,0
btrx_part,bench_reread_cycles,5781
btrx_part,cell_area_um2,1.5353e+06
btrx_part,core_area_um2,4.83106e+06
btrx_part,die_area_um2,4.86695e+06
btrx_part,excepted_endpoints,0
btrx_part,exceptions,4
btrx_part,hold_slack_ns,0.039198
btrx_part,period_ns,9.708
btrx_part,power_mw,66.4352
btrx_part,setup_slack_ns,0.47548
btrx_part,synth_cells,91859
btrx_part,timed_endpoints,65368
btrx_part,wire_length_um,3.77786e+06
