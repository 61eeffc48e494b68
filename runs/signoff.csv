name,figure,value
uakari_rpn,bench_corr_end_ns,1.10819e+06
uakari_rpn,bench_corr_start_ns,492232
uakari_rpn,bench_target_cycles,1.24645e+06
uakari_rpn,cell_area_um2,11373.6
uakari_rpn,core_area_um2,50999.7
uakari_rpn,die_area_um2,53011.5
uakari_rpn,excepted_endpoints,21468
uakari_rpn,exceptions,19
uakari_rpn,hold_slack_ns,0.003342
uakari_rpn,max_delays_ns,5.7778
uakari_rpn,multicycles,3
uakari_rpn,period_ns,0.8889
uakari_rpn,power_mw,39.4084
uakari_rpn,setup_slack_ns,0.013681
uakari_rpn,synth_cells,81393
uakari_rpn,timed_endpoints,111417
uakari_rpn,wire_length_um,507112
