name,figure,value
srb,bench_critical_wakeup_cycles,10
srb,bench_ret_sectors_per_cycle,2
srb,cell_area_um2,14011.7
srb,core_area_um2,51816.6
srb,die_area_um2,53921.4
srb,excepted_endpoints,8679
srb,exceptions,24
srb,hold_slack_ns,0.006687
srb,max_delays_ns,1.6
srb,period_ns,1.176
srb,power_mw,85.0204
srb,setup_slack_ns,0.015829
srb,synth_cells,92471
srb,timed_endpoints,63005
srb,wire_length_um,1.34e+06
