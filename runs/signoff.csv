name,figure,value
ofmt,bench_cycles,4258
ofmt,bench_output_samples_per_kcycle,16000
ofmt,bench_row_latency_qcycles,10
ofmt,cell_area_um2,5482.79
ofmt,core_area_um2,32097.5
ofmt,die_area_um2,33675.4
ofmt,excepted_endpoints,5165
ofmt,exceptions,11
ofmt,hold_slack_ns,0.012289
ofmt,max_delays_ns,3.25
ofmt,period_ns,1.25
ofmt,power_mw,29.0868
ofmt,setup_slack_ns,0.141329
ofmt,synth_cells,42046
ofmt,timed_endpoints,22645
ofmt,wire_length_um,325364
ofmt_900,bench_cycles,4258
ofmt_900,bench_output_samples_per_kcycle,16000
ofmt_900,bench_row_latency_qcycles,10
ofmt_900,cell_area_um2,5527.38
ofmt_900,core_area_um2,32097.5
ofmt_900,die_area_um2,33675.4
ofmt_900,excepted_endpoints,5165
ofmt_900,exceptions,11
ofmt_900,hold_slack_ns,0.012068
ofmt_900,max_delays_ns,4.361
ofmt_900,period_ns,1.111
ofmt_900,power_mw,31.1134
ofmt_900,setup_slack_ns,0.054047
ofmt_900,synth_cells,42046
ofmt_900,timed_endpoints,22645
ofmt_900,wire_length_um,327780
