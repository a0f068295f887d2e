name,figure,value
cal_partition,bench_correlator_lanes,2
cal_partition,bench_integration_end_ns,70706
cal_partition,bench_integration_start_ns,7386
cal_partition,bench_inversion_cycles,25
cal_partition,bench_vector_step_cycles,57
cal_partition,cell_area_um2,545285
cal_partition,core_area_um2,2.31715e+06
cal_partition,die_area_um2,2.34101e+06
cal_partition,excepted_endpoints,6286
cal_partition,exceptions,10
cal_partition,hold_slack_ns,0.051829
cal_partition,multicycles,4
cal_partition,period_ns,8.68
cal_partition,power_mw,26.114
cal_partition,setup_slack_ns,0.12032
cal_partition,synth_cells,32018
cal_partition,timed_endpoints,34037
cal_partition,wire_length_um,2.3639e+06
grysbok_cal,bench_correlator_lanes,2
grysbok_cal,bench_integration_end_ns,70706
grysbok_cal,bench_integration_start_ns,7386
grysbok_cal,bench_inversion_cycles,25
grysbok_cal,bench_vector_step_cycles,57
grysbok_cal,cell_area_um2,649969
grysbok_cal,core_area_um2,1.17473e+07
grysbok_cal,die_area_um2,1.17791e+07
grysbok_cal,excepted_endpoints,12140
grysbok_cal,exceptions,27
grysbok_cal,hold_slack_ns,0.018341
grysbok_cal,max_delays_ns,8.68
grysbok_cal,multicycles,5
grysbok_cal,period_ns,8.68
grysbok_cal,power_mw,174.628
grysbok_cal,setup_slack_ns,0.226787
grysbok_cal,synth_cells,18505
grysbok_cal,timed_endpoints,53642
grysbok_cal,vector_step_excess,1
grysbok_cal,wire_length_um,4.46698e+06
