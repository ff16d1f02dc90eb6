name,figure,value
holbeach_rdc,bench_fmt_words_per_kcycle,1000
holbeach_rdc,cell_area_um2,277752
holbeach_rdc,core_area_um2,4.10685e+06
holbeach_rdc,die_area_um2,4.12935e+06
holbeach_rdc,excepted_endpoints,704
holbeach_rdc,exceptions,21
holbeach_rdc,hold_slack_ns,0.03364
holbeach_rdc,max_delays_ns,19.218
holbeach_rdc,period_ns,7.35
holbeach_rdc,power_mw,161.784
holbeach_rdc,setup_slack_ns,1.04417
holbeach_rdc,synth_cells,7552
holbeach_rdc,timed_endpoints,14125
holbeach_rdc,wire_length_um,1.6124e+06
holbeach_rdc_eco,bench_fmt_words_per_kcycle,1000
holbeach_rdc_eco,cell_area_um2,287537
holbeach_rdc_eco,core_area_um2,4.10685e+06
holbeach_rdc_eco,die_area_um2,4.12935e+06
holbeach_rdc_eco,excepted_endpoints,704
holbeach_rdc_eco,exceptions,24
holbeach_rdc_eco,hold_slack_ns,0.070879
holbeach_rdc_eco,max_delays_ns,19.218
holbeach_rdc_eco,period_ns,7.35
holbeach_rdc_eco,power_mw,166.664
holbeach_rdc_eco,setup_slack_ns,0.17554
holbeach_rdc_eco,synth_cells,7552
holbeach_rdc_eco,timed_endpoints,19916
holbeach_rdc_eco,wire_length_um,1.64854e+06
holbeach_rdc_lp,bench_fmt_words_per_kcycle,1000
holbeach_rdc_lp,cell_area_um2,300936
holbeach_rdc_lp,core_area_um2,4.10685e+06
holbeach_rdc_lp,die_area_um2,4.12935e+06
holbeach_rdc_lp,excepted_endpoints,704
holbeach_rdc_lp,exceptions,24
holbeach_rdc_lp,hold_slack_ns,0.145283
holbeach_rdc_lp,max_delays_ns,19.218
holbeach_rdc_lp,period_ns,7.35
holbeach_rdc_lp,power_mw,129.994
holbeach_rdc_lp,setup_slack_ns,0.603821
holbeach_rdc_lp,synth_cells,7570
holbeach_rdc_lp,timed_endpoints,20028
holbeach_rdc_lp,wire_length_um,1.72937e+06
holbeach_rdc_s160,bench_fmt_words_per_kcycle,1000
holbeach_rdc_s160,cell_area_um2,304480
holbeach_rdc_s160,core_area_um2,4.10685e+06
holbeach_rdc_s160,die_area_um2,4.12935e+06
holbeach_rdc_s160,excepted_endpoints,704
holbeach_rdc_s160,exceptions,24
holbeach_rdc_s160,hold_slack_ns,0.02651
holbeach_rdc_s160,max_delays_ns,24.368
holbeach_rdc_s160,period_ns,6.25
holbeach_rdc_s160,power_mw,187.218
holbeach_rdc_s160,setup_slack_ns,0.352357
holbeach_rdc_s160,synth_cells,7576
holbeach_rdc_s160,timed_endpoints,19948
holbeach_rdc_s160,wire_length_um,1.66114e+06
holbeach_rdc_s160_status,bench_fmt_words_per_kcycle,1000
holbeach_rdc_s160_status,cell_area_um2,304480
holbeach_rdc_s160_status,core_area_um2,4.10685e+06
holbeach_rdc_s160_status,die_area_um2,4.12935e+06
holbeach_rdc_s160_status,excepted_endpoints,704
holbeach_rdc_s160_status,exceptions,24
holbeach_rdc_s160_status,hold_slack_ns,0.026487
holbeach_rdc_s160_status,max_delays_ns,24.368
holbeach_rdc_s160_status,period_ns,6.25
holbeach_rdc_s160_status,power_mw,187.222
holbeach_rdc_s160_status,setup_slack_ns,0.352426
holbeach_rdc_s160_status,synth_cells,7576
holbeach_rdc_s160_status,timed_endpoints,19948
holbeach_rdc_s160_status,wire_length_um,1.66114e+06
rdc_pair,bench_fmt_words_per_kcycle,1000
rdc_pair,cell_area_um2,348131
rdc_pair,core_area_um2,565402
rdc_pair,die_area_um2,585694
rdc_pair,excepted_endpoints,442
rdc_pair,exceptions,12
rdc_pair,hold_slack_ns,0.086558
rdc_pair,max_delays_ns,10.35
rdc_pair,period_ns,7.35
rdc_pair,power_mw,34.3641
rdc_pair,setup_slack_ns,1.43617
rdc_pair,synth_cells,17427
rdc_pair,timed_endpoints,15965
rdc_pair,wire_length_um,595264
rdc_pair_eco,bench_fmt_words_per_kcycle,1000
rdc_pair_eco,cell_area_um2,353422
rdc_pair_eco,core_area_um2,565402
rdc_pair_eco,die_area_um2,585694
rdc_pair_eco,excepted_endpoints,370
rdc_pair_eco,exceptions,16
rdc_pair_eco,hold_slack_ns,0.074712
rdc_pair_eco,max_delays_ns,10.35
rdc_pair_eco,period_ns,7.35
rdc_pair_eco,power_mw,35.3717
rdc_pair_eco,setup_slack_ns,1.16213
rdc_pair_eco,synth_cells,17173
rdc_pair_eco,timed_endpoints,22697
rdc_pair_eco,wire_length_um,596513
rdc_pair_lp,bench_fmt_words_per_kcycle,1000
rdc_pair_lp,cell_area_um2,355771
rdc_pair_lp,core_area_um2,565402
rdc_pair_lp,die_area_um2,585694
rdc_pair_lp,excepted_endpoints,370
rdc_pair_lp,exceptions,16
rdc_pair_lp,hold_slack_ns,0.085889
rdc_pair_lp,max_delays_ns,10.35
rdc_pair_lp,period_ns,7.35
rdc_pair_lp,power_mw,26.6555
rdc_pair_lp,setup_slack_ns,1.1464
rdc_pair_lp,synth_cells,16209
rdc_pair_lp,timed_endpoints,23287
rdc_pair_lp,wire_length_um,683046
rdc_pair_s160,bench_fmt_words_per_kcycle,1000
rdc_pair_s160,cell_area_um2,356658
rdc_pair_s160,core_area_um2,565402
rdc_pair_s160,die_area_um2,585694
rdc_pair_s160,excepted_endpoints,370
rdc_pair_s160,exceptions,16
rdc_pair_s160,hold_slack_ns,0.09731
rdc_pair_s160,max_delays_ns,9.25
rdc_pair_s160,period_ns,6.25
rdc_pair_s160,power_mw,40.1877
rdc_pair_s160,setup_slack_ns,0.160132
rdc_pair_s160,synth_cells,17200
rdc_pair_s160,timed_endpoints,22761
rdc_pair_s160,wire_length_um,620984
rdc_pair_s160_status,bench_fmt_words_per_kcycle,1000
rdc_pair_s160_status,cell_area_um2,356658
rdc_pair_s160_status,core_area_um2,565402
rdc_pair_s160_status,die_area_um2,585694
rdc_pair_s160_status,excepted_endpoints,370
rdc_pair_s160_status,exceptions,16
rdc_pair_s160_status,hold_slack_ns,0.097198
rdc_pair_s160_status,max_delays_ns,9.25
rdc_pair_s160_status,period_ns,6.25
rdc_pair_s160_status,power_mw,40.1887
rdc_pair_s160_status,setup_slack_ns,0.1601
rdc_pair_s160_status,synth_cells,17137
rdc_pair_s160_status,timed_endpoints,22761
rdc_pair_s160_status,wire_length_um,623137
