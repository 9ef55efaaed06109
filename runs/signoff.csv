name,figure,value
amc_slice,bench_burst_rate,1
amc_slice,bench_cycles,3758
amc_slice,bench_power_from_ns,371
amc_slice,bench_power_to_ns,2371
amc_slice,bench_read_latency,6
amc_slice,cell_area_um2,6219.39
amc_slice,core_area_um2,14504.8
amc_slice,die_area_um2,15049
amc_slice,excepted_endpoints,0
amc_slice,exceptions,2
amc_slice,hold_slack_ns,0.007704
amc_slice,period_ns,1
amc_slice,power_mw,49.8456
amc_slice,setup_slack_ns,0.027547
amc_slice,synth_cells,25369
amc_slice,timed_endpoints,47842
amc_slice,wire_length_um,295616
emory_amc,bench_burst_rate,1
emory_amc,bench_cycles,3758
emory_amc,bench_power_from_ns,371
emory_amc,bench_power_to_ns,2371
emory_amc,bench_read_latency,6
emory_amc,cell_area_um2,11069
emory_amc,core_area_um2,177703
emory_amc,die_area_um2,179640
emory_amc,excepted_endpoints,2568
emory_amc,exceptions,10
emory_amc,hold_slack_ns,0.019988
emory_amc,max_delays_ns,16
emory_amc,period_ns,1
emory_amc,power_mw,348.064
emory_amc,setup_slack_ns,0.018366
emory_amc,synth_cells,29944
emory_amc,timed_endpoints,63109
emory_amc,wire_length_um,1.84422e+06
