name,figure,value
rdc_pair,bench_fmt_words_per_kcycle,1000
rdc_pair,cell_area_um2,343894
rdc_pair,core_area_um2,565402
rdc_pair,die_area_um2,585694
rdc_pair,excepted_endpoints,442
rdc_pair,exceptions,12
rdc_pair,hold_slack_ns,0.084518
rdc_pair,max_delays_ns,10.35
rdc_pair,period_ns,7.35
rdc_pair,power_mw,33.3114
rdc_pair,setup_slack_ns,1.39376
rdc_pair,synth_cells,17142
rdc_pair,timed_endpoints,15929
rdc_pair,wire_length_um,584168
