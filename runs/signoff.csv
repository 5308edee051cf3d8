name,figure,value
sdm,bench_llr_per_kcycle,1000
sdm,cell_area_um2,873635
sdm,core_area_um2,2.23069e+06
sdm,die_area_um2,2.30041e+06
sdm,excepted_endpoints,9416
sdm,exceptions,16
sdm,hold_slack_ns,0.084233
sdm,max_delays_ns,7.5
sdm,period_ns,7.5
sdm,power_mw,36.2794
sdm,setup_slack_ns,0.384325
sdm,synth_cells,33996
sdm,timed_endpoints,40665
sdm,wire_length_um,2.88001e+06
sdm_150,bench_llr_per_kcycle,1000
sdm_150,cell_area_um2,874425
sdm_150,core_area_um2,2.23069e+06
sdm_150,die_area_um2,2.30041e+06
sdm_150,excepted_endpoints,9416
sdm_150,exceptions,16
sdm_150,hold_slack_ns,0.096255
sdm_150,max_delays_ns,14.166
sdm_150,period_ns,6.666
sdm_150,power_mw,39.8376
sdm_150,setup_slack_ns,0.243305
sdm_150,synth_cells,34449
sdm_150,timed_endpoints,40665
sdm_150,wire_length_um,2.92955e+06
sdm_compact,bench_llr_per_kcycle,1000
sdm_compact,cell_area_um2,859169
sdm_compact,core_area_um2,1.90563e+06
sdm_compact,die_area_um2,1.9701e+06
sdm_compact,excepted_endpoints,9416
sdm_compact,exceptions,16
sdm_compact,hold_slack_ns,0.055748
sdm_compact,max_delays_ns,7.5
sdm_compact,period_ns,7.5
sdm_compact,power_mw,35.9307
sdm_compact,setup_slack_ns,0.679875
sdm_compact,synth_cells,33996
sdm_compact,timed_endpoints,40665
sdm_compact,wire_length_um,2.92907e+06
