name,figure,value
wuppertal_tee,bench_ingest_mhits_per_s,127.5
wuppertal_tee,bench_workload_window_end_ns,33125
wuppertal_tee,bench_workload_window_start_ns,10631
wuppertal_tee,cell_area_um2,2.3481e+06
wuppertal_tee,core_area_um2,6.12772e+06
wuppertal_tee,die_area_um2,6.34447e+06
wuppertal_tee,excepted_endpoints,394
wuppertal_tee,exceptions,20
wuppertal_tee,hold_slack_ns,0.09347
wuppertal_tee,max_delays_ns,17.843
wuppertal_tee,period_ns,7.843
wuppertal_tee,power_mw,56.76
wuppertal_tee,setup_slack_ns,0.074557
wuppertal_tee,synth_cells,94525
wuppertal_tee,timed_endpoints,89176
wuppertal_tee,wire_length_um,9.75025e+06
