name,figure,value
snowcap_ctr,bench_data_symbols,2335
snowcap_ctr,bench_msym_per_s,75
snowcap_ctr,bench_workload_end_ns,98256.3
snowcap_ctr,bench_workload_start_ns,48253
snowcap_ctr,cell_area_um2,1.27885e+06
snowcap_ctr,core_area_um2,2.61741e+06
snowcap_ctr,die_area_um2,2.70756e+06
snowcap_ctr,excepted_endpoints,230
snowcap_ctr,exceptions,14
snowcap_ctr,hold_slack_ns,0.094628
snowcap_ctr,max_delays_ns,6.667
snowcap_ctr,period_ns,6.667
snowcap_ctr,power_mw,74.5019
snowcap_ctr,setup_slack_ns,0.188377
snowcap_ctr,synth_cells,48760
snowcap_ctr,timed_endpoints,74620
snowcap_ctr,wire_length_um,4.78961e+06
snowcap_ctr_eco,bench_data_symbols,2335
snowcap_ctr_eco,bench_msym_per_s,66.67
snowcap_ctr_eco,bench_workload_end_ns,105116
snowcap_ctr_eco,bench_workload_start_ns,48873.8
snowcap_ctr_eco,cell_area_um2,1.22632e+06
snowcap_ctr_eco,core_area_um2,3.09837e+06
snowcap_ctr_eco,die_area_um2,3.19637e+06
snowcap_ctr_eco,excepted_endpoints,344
snowcap_ctr_eco,exceptions,12
snowcap_ctr_eco,hold_slack_ns,0.011201
snowcap_ctr_eco,max_delays_ns,7.5
snowcap_ctr_eco,period_ns,7.5
snowcap_ctr_eco,power_mw,88.9262
snowcap_ctr_eco,setup_slack_ns,0.422303
snowcap_ctr_eco,synth_cells,48447
snowcap_ctr_eco,timed_endpoints,60968
snowcap_ctr_eco,wire_length_um,4.76691e+06
snowcap_ctr_throttle,bench_data_symbols,2335
snowcap_ctr_throttle,bench_msym_per_s,75
snowcap_ctr_throttle,bench_workload_end_ns,98256.3
snowcap_ctr_throttle,bench_workload_start_ns,48253
snowcap_ctr_throttle,cell_area_um2,1.26449e+06
snowcap_ctr_throttle,core_area_um2,3.09837e+06
snowcap_ctr_throttle,die_area_um2,3.19637e+06
snowcap_ctr_throttle,excepted_endpoints,344
snowcap_ctr_throttle,exceptions,14
snowcap_ctr_throttle,hold_slack_ns,0.05972
snowcap_ctr_throttle,max_delays_ns,6.667
snowcap_ctr_throttle,period_ns,6.667
snowcap_ctr_throttle,power_mw,73.5691
snowcap_ctr_throttle,setup_slack_ns,0.258849
snowcap_ctr_throttle,synth_cells,48061
snowcap_ctr_throttle,timed_endpoints,61735
snowcap_ctr_throttle,wire_length_um,4.70514e+06
