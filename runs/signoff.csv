name,figure,value
rlm_top,bench_grid_cycles,256
rlm_top,cell_area_um2,8528.03
rlm_top,core_area_um2,18295.7
rlm_top,die_area_um2,19517.6
rlm_top,excepted_endpoints,4817
rlm_top,exceptions,40
rlm_top,hold_slack_ns,0.007658
rlm_top,max_delays_ns,19.3908
rlm_top,period_ns,1
rlm_top,power_mw,65.6516
rlm_top,setup_slack_ns,0.025195
rlm_top,synth_cells,50540
rlm_top,timed_endpoints,35238
rlm_top,wire_length_um,356325
