name,figure,value
ddc,bench_cycles,7000
ddc,bench_loop_latency_cycles,10
ddc,bench_out_samples_per_cycle,1
ddc,bench_steady_end_ns,6220.44
ddc,bench_steady_start_ns,246.364
ddc,cell_area_um2,8247.94
ddc,cell_power_mw,26.8175
ddc,core_area_um2,16059.9
ddc,die_area_um2,17203.9
ddc,excepted_endpoints,400
ddc,exceptions,12
ddc,hold_slack_ns,0.011896
ddc,max_delays_ns,4.889
ddc,period_ns,0.889
ddc,power_mw,96.5392
ddc,setup_slack_ns,0.024731
ddc,synth_cells,53945
ddc,timed_endpoints,34503
ddc,wire_length_um,251059
ddc_eco,bench_cycles,7000
ddc_eco,bench_loop_latency_cycles,10
ddc_eco,bench_out_samples_per_cycle,1
ddc_eco,bench_steady_end_ns,6220.44
ddc_eco,bench_steady_start_ns,246.364
ddc_eco,cell_area_um2,8297.06
ddc_eco,cell_power_mw,26.9537
ddc_eco,core_area_um2,16059.9
ddc_eco,die_area_um2,17203.9
ddc_eco,excepted_endpoints,400
ddc_eco,exceptions,12
ddc_eco,frozen_cells_moved_or_removed,133
ddc_eco,hold_slack_ns,0.011955
ddc_eco,max_delays_ns,4.889
ddc_eco,period_ns,0.889
ddc_eco,power_mw,96.6741
ddc_eco,setup_slack_ns,0.025411
ddc_eco,synth_cells,54126
ddc_eco,timed_endpoints,34599
ddc_eco,wire_length_um,253859
ddc_fast,bench_cycles,7779
ddc_fast,bench_loop_latency_cycles,10
ddc_fast,bench_out_samples_per_cycle,1
ddc_fast,bench_steady_end_ns,6212.2
ddc_fast,bench_steady_start_ns,221.8
ddc_fast,cell_area_um2,8377.23
ddc_fast,cell_power_mw,30.2227
ddc_fast,core_area_um2,16059.9
ddc_fast,die_area_um2,17203.9
ddc_fast,excepted_endpoints,400
ddc_fast,exceptions,12
ddc_fast,hold_slack_ns,0.012931
ddc_fast,max_delays_ns,4.8
ddc_fast,period_ns,0.8
ddc_fast,power_mw,107.583
ddc_fast,setup_slack_ns,0.015486
ddc_fast,synth_cells,54327
ddc_fast,timed_endpoints,34599
ddc_fast,wire_length_um,252123
ddc_metal,bench_cycles,7000
ddc_metal,bench_loop_latency_cycles,10
ddc_metal,bench_out_samples_per_cycle,1
ddc_metal,bench_steady_end_ns,6220.44
ddc_metal,bench_steady_start_ns,246.364
ddc_metal,cell_area_um2,8297.06
ddc_metal,cell_power_mw,26.9607
ddc_metal,core_area_um2,16059.9
ddc_metal,die_area_um2,17203.9
ddc_metal,excepted_endpoints,400
ddc_metal,exceptions,12
ddc_metal,hold_slack_ns,0.011955
ddc_metal,max_delays_ns,4.889
ddc_metal,period_ns,0.889
ddc_metal,power_mw,96.6811
ddc_metal,setup_slack_ns,0.025543
ddc_metal,synth_cells,54171
ddc_metal,timed_endpoints,34599
ddc_metal,wire_length_um,254082
