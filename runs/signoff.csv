name,figure,value
rlm_top,bench_grid_cycles,256
rlm_top,cell_area_um2,8724.29
rlm_top,core_area_um2,18295.7
rlm_top,die_area_um2,19517.6
rlm_top,excepted_endpoints,4880
rlm_top,exceptions,43
rlm_top,hold_slack_ns,0.001936
rlm_top,max_delays_ns,19.3908
rlm_top,period_ns,1
rlm_top,power_mw,65.6117
rlm_top,setup_slack_ns,0.028949
rlm_top,synth_cells,51664
rlm_top,timed_endpoints,63089
rlm_top,wire_length_um,350637
rlm_top-eco,bench_grid_cycles,256
rlm_top-eco,cell_area_um2,8584.91
rlm_top-eco,core_area_um2,18295.7
rlm_top-eco,die_area_um2,19517.6
rlm_top-eco,excepted_endpoints,4885
rlm_top-eco,exceptions,43
rlm_top-eco,hold_slack_ns,0.000658
rlm_top-eco,max_delays_ns,19.3908
rlm_top-eco,period_ns,1
rlm_top-eco,power_mw,65.7024
rlm_top-eco,setup_slack_ns,0.025179
rlm_top-eco,synth_cells,50522
rlm_top-eco,timed_endpoints,61685
rlm_top-eco,wire_length_um,366620
rlm_top_compact,bench_grid_cycles,256
rlm_top_compact,cell_area_um2,8790.88
rlm_top_compact,core_area_um2,16401.5
rlm_top_compact,die_area_um2,17559.5
rlm_top_compact,excepted_endpoints,4889
rlm_top_compact,exceptions,42
rlm_top_compact,hold_slack_ns,0.008949
rlm_top_compact,max_delays_ns,19.3908
rlm_top_compact,period_ns,1
rlm_top_compact,power_mw,32.9617
rlm_top_compact,setup_slack_ns,0.029711
rlm_top_compact,synth_cells,51547
rlm_top_compact,timed_endpoints,63423
rlm_top_compact,wire_length_um,339057
rlm_top_fast,bench_grid_cycles,256
rlm_top_fast,cell_area_um2,8865.44
rlm_top_fast,core_area_um2,18295.7
rlm_top_fast,die_area_um2,19517.6
rlm_top_fast,excepted_endpoints,4894
rlm_top_fast,exceptions,43
rlm_top_fast,hold_slack_ns,0.004308
rlm_top_fast,max_delays_ns,20.2999
rlm_top_fast,period_ns,0.909091
rlm_top_fast,power_mw,34.3082
rlm_top_fast,setup_slack_ns,0.024134
rlm_top_fast,synth_cells,50375
rlm_top_fast,timed_endpoints,63431
rlm_top_fast,wire_length_um,358913
rlm_top_lp,bench_grid_cycles,256
rlm_top_lp,cell_area_um2,8865.85
rlm_top_lp,core_area_um2,18295.7
rlm_top_lp,die_area_um2,19517.6
rlm_top_lp,excepted_endpoints,4889
rlm_top_lp,exceptions,42
rlm_top_lp,hold_slack_ns,0.008978
rlm_top_lp,max_delays_ns,19.3908
rlm_top_lp,period_ns,1
rlm_top_lp,power_mw,33.1257
rlm_top_lp,setup_slack_ns,0.024248
rlm_top_lp,synth_cells,51547
rlm_top_lp,timed_endpoints,63451
rlm_top_lp,wire_length_um,348277
rlm_top_lp-eco,bench_grid_cycles,256
rlm_top_lp-eco,cell_area_um2,8677.23
rlm_top_lp-eco,core_area_um2,18295.7
rlm_top_lp-eco,die_area_um2,19517.6
rlm_top_lp-eco,excepted_endpoints,4885
rlm_top_lp-eco,exceptions,42
rlm_top_lp-eco,hold_slack_ns,0.001545
rlm_top_lp-eco,max_delays_ns,19.3908
rlm_top_lp-eco,period_ns,1
rlm_top_lp-eco,power_mw,33.1004
rlm_top_lp-eco,setup_slack_ns,0.027493
rlm_top_lp-eco,synth_cells,51161
rlm_top_lp-eco,timed_endpoints,62027
rlm_top_lp-eco,wire_length_um,347599
