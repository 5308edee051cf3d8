name,figure,value
sdm,bench_llr_per_kcycle,1000
sdm,cell_area_um2,922009
sdm,core_area_um2,2.23069e+06
sdm,die_area_um2,2.30041e+06
sdm,excepted_endpoints,8558
sdm,exceptions,16
sdm,hold_slack_ns,0.065904
sdm,max_delays_ns,7.5
sdm,period_ns,7.5
sdm,power_mw,50.3093
sdm,setup_slack_ns,0.381538
sdm,synth_cells,33809
sdm,timed_endpoints,40659
sdm,wire_length_um,3.09064e+06
