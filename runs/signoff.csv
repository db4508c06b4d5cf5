name,figure,value
lbuf,bench_first_strip_cycles,7
lbuf,bench_full_end_ns,32104
lbuf,bench_full_start_ns,14981
lbuf,bench_idle_end_ns,46542
lbuf,bench_idle_start_ns,40534
lbuf,bench_line_cycles,258
lbuf,cell_area_um2,707141
lbuf,core_area_um2,3.29018e+06
lbuf,die_area_um2,3.36857e+06
lbuf,excepted_endpoints,750
lbuf,exceptions,25
lbuf,hold_slack_ns,0.082176
lbuf,max_delays_ns,7
lbuf,period_ns,7.299
lbuf,power_mw,57.8634
lbuf,setup_slack_ns,0.747297
lbuf,synth_cells,30001
lbuf,timed_endpoints,33282
lbuf,wire_length_um,3.66785e+06
lbuf_150,bench_first_strip_cycles,7
lbuf_150,bench_full_end_ns,31240
lbuf_150,bench_full_start_ns,14935
lbuf_150,bench_idle_end_ns,44972
lbuf_150,bench_idle_start_ns,38966
lbuf_150,bench_line_cycles,258
lbuf_150,cell_area_um2,707973
lbuf_150,core_area_um2,3.29018e+06
lbuf_150,die_area_um2,3.36857e+06
lbuf_150,excepted_endpoints,750
lbuf_150,exceptions,25
lbuf_150,hold_slack_ns,0.072451
lbuf_150,max_delays_ns,6.5
lbuf_150,period_ns,6.666
lbuf_150,power_mw,60.0382
lbuf_150,setup_slack_ns,0.55713
lbuf_150,synth_cells,29866
lbuf_150,timed_endpoints,33282
lbuf_150,wire_length_um,3.69126e+06
lbuf_4k,bench_first_strip_cycles,7
lbuf_4k,bench_full_end_ns,61928
lbuf_4k,bench_full_start_ns,27783
lbuf_4k,bench_idle_end_ns,84161
lbuf_4k,bench_idle_start_ns,78154
lbuf_4k,bench_line_cycles,514
lbuf_4k,cell_area_um2,709229
lbuf_4k,core_area_um2,4.55665e+06
lbuf_4k,die_area_um2,4.64881e+06
lbuf_4k,excepted_endpoints,758
lbuf_4k,exceptions,25
lbuf_4k,hold_slack_ns,0.07977
lbuf_4k,max_delays_ns,7
lbuf_4k,period_ns,7.299
lbuf_4k,power_mw,73.698
lbuf_4k,setup_slack_ns,0.181714
lbuf_4k,synth_cells,29898
lbuf_4k,timed_endpoints,33407
lbuf_4k,wire_length_um,4.30248e+06
lbuf_eco,bench_first_strip_cycles,7
lbuf_eco,bench_full_end_ns,32104
lbuf_eco,bench_full_start_ns,14981
lbuf_eco,bench_idle_end_ns,46542
lbuf_eco,bench_idle_start_ns,40534
lbuf_eco,bench_line_cycles,258
lbuf_eco,cell_area_um2,707141
lbuf_eco,core_area_um2,3.29018e+06
lbuf_eco,die_area_um2,3.36857e+06
lbuf_eco,eco_changed_cells_pct,0.158975
lbuf_eco,excepted_endpoints,750
lbuf_eco,exceptions,25
lbuf_eco,hold_slack_ns,0.082218
lbuf_eco,max_delays_ns,7
lbuf_eco,period_ns,7.299
lbuf_eco,power_mw,57.925
lbuf_eco,setup_slack_ns,0.747291
lbuf_eco,synth_cells,30001
lbuf_eco,timed_endpoints,33282
lbuf_eco,wire_length_um,3.68289e+06
lbuf_lp,bench_first_strip_cycles,7
lbuf_lp,bench_full_end_ns,32104
lbuf_lp,bench_full_start_ns,14981
lbuf_lp,bench_idle_end_ns,46542
lbuf_lp,bench_idle_start_ns,40534
lbuf_lp,bench_line_cycles,258
lbuf_lp,cell_area_um2,677081
lbuf_lp,core_area_um2,3.29018e+06
lbuf_lp,die_area_um2,3.36857e+06
lbuf_lp,excepted_endpoints,750
lbuf_lp,exceptions,25
lbuf_lp,hold_slack_ns,0.084727
lbuf_lp,max_delays_ns,7
lbuf_lp,period_ns,7.299
lbuf_lp,power_mw,55.6227
lbuf_lp,setup_slack_ns,0.515961
lbuf_lp,synth_cells,28997
lbuf_lp,timed_endpoints,33392
lbuf_lp,wire_length_um,3.74063e+06
lbuf_mfix,bench_first_strip_cycles,7
lbuf_mfix,bench_full_end_ns,32104
lbuf_mfix,bench_full_start_ns,14981
lbuf_mfix,bench_idle_end_ns,46542
lbuf_mfix,bench_idle_start_ns,40534
lbuf_mfix,bench_line_cycles,258
lbuf_mfix,cell_area_um2,707141
lbuf_mfix,core_area_um2,3.29018e+06
lbuf_mfix,die_area_um2,3.36857e+06
lbuf_mfix,excepted_endpoints,754
lbuf_mfix,exceptions,25
lbuf_mfix,hold_slack_ns,0.082176
lbuf_mfix,max_delays_ns,7
lbuf_mfix,period_ns,7.299
lbuf_mfix,power_mw,57.8776
lbuf_mfix,setup_slack_ns,0.747318
lbuf_mfix,synth_cells,29816
lbuf_mfix,timed_endpoints,33287
lbuf_mfix,wire_length_um,3.67243e+06
