name,figure,value
wuppertal_tee,cell_area_um2,2.24944e+06
wuppertal_tee,core_area_um2,6.0604e+06
wuppertal_tee,die_area_um2,6.272e+06
wuppertal_tee,hold_slack_ns,-0.000411
wuppertal_tee,period_ns,7.843
wuppertal_tee,power_mw,50.3823
wuppertal_tee,setup_slack_ns,-4.55299
wuppertal_tee,synth_cells,87342
wuppertal_tee,wire_length_um,9.27131e+06
