name,figure,value
lbuf,bench_first_strip_cycles,7
lbuf,bench_full_end_ns,32097
lbuf,bench_full_start_ns,14973
lbuf,bench_idle_end_ns,46585
lbuf,bench_idle_start_ns,40578
lbuf,bench_line_cycles,258
lbuf,cell_area_um2,661737
lbuf,core_area_um2,3.29018e+06
lbuf,die_area_um2,3.36857e+06
lbuf,excepted_endpoints,750
lbuf,exceptions,25
lbuf,hold_slack_ns,0.06493
lbuf,max_delays_ns,7
lbuf,period_ns,7.299
lbuf,power_mw,56.9683
lbuf,setup_slack_ns,0.21193
lbuf,synth_cells,29493
lbuf,timed_endpoints,33608
lbuf,wire_length_um,3.67504e+06
lbuf_eco,bench_first_strip_cycles,7
lbuf_eco,bench_full_end_ns,32097
lbuf_eco,bench_full_start_ns,14973
lbuf_eco,bench_idle_end_ns,46585
lbuf_eco,bench_idle_start_ns,40578
lbuf_eco,bench_line_cycles,258
lbuf_eco,cell_area_um2,661737
lbuf_eco,core_area_um2,3.29018e+06
lbuf_eco,die_area_um2,3.36857e+06
lbuf_eco,eco_changed_cells_pct,0.180112
lbuf_eco,excepted_endpoints,750
lbuf_eco,exceptions,25
lbuf_eco,hold_slack_ns,0.06528
lbuf_eco,max_delays_ns,7
lbuf_eco,period_ns,7.299
lbuf_eco,power_mw,57.0396
lbuf_eco,setup_slack_ns,0.21193
lbuf_eco,synth_cells,29493
lbuf_eco,timed_endpoints,33608
lbuf_eco,wire_length_um,3.69051e+06
