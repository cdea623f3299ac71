name,figure,value
ofmt,bench_cycles,4258
ofmt,bench_output_samples_per_kcycle,16000
ofmt,bench_row_latency_qcycles,10
ofmt,cell_area_um2,6108.33
ofmt,core_area_um2,32097.5
ofmt,die_area_um2,33675.4
ofmt,excepted_endpoints,160
ofmt,exceptions,10
ofmt,hold_slack_ns,0.017432
ofmt,max_delays_ns,3.25
ofmt,period_ns,1.25
ofmt,power_mw,29.1669
ofmt,setup_slack_ns,0.114523
ofmt,synth_cells,42267
ofmt,timed_endpoints,22645
ofmt,wire_length_um,323485
