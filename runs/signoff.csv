name,figure,value
wuppertal_tee,bench_ingest_mhits_per_s,127.5
wuppertal_tee,bench_workload_window_end_ns,32592
wuppertal_tee,bench_workload_window_start_ns,10098
wuppertal_tee,cell_area_um2,2.32431e+06
wuppertal_tee,core_area_um2,6.13276e+06
wuppertal_tee,die_area_um2,6.34595e+06
wuppertal_tee,excepted_endpoints,390
wuppertal_tee,exceptions,20
wuppertal_tee,hold_slack_ns,0.120848
wuppertal_tee,max_delays_ns,17.843
wuppertal_tee,period_ns,7.843
wuppertal_tee,power_mw,65.7667
wuppertal_tee,setup_slack_ns,0.062827
wuppertal_tee,synth_cells,93061
wuppertal_tee,timed_endpoints,89276
wuppertal_tee,wire_length_um,9.7462e+06
