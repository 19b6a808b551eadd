name,figure,value
corwen_bank,bench_miss_gbps,32
corwen_bank,bench_shift_end_ns,2044
corwen_bank,bench_shift_start_ns,1044
corwen_bank,bench_storm_end_ns,3953
corwen_bank,bench_storm_start_ns,953
corwen_bank,cell_area_um2,4579.21
corwen_bank,core_area_um2,10735.5
corwen_bank,die_area_um2,11197.4
corwen_bank,excepted_endpoints,0
corwen_bank,exceptions,6
corwen_bank,hold_slack_ns,0.00575
corwen_bank,period_ns,1
corwen_bank,power_mw,31.7448
corwen_bank,setup_slack_ns,0.02155
corwen_bank,synth_cells,24145
corwen_bank,timed_endpoints,34387
corwen_bank,wire_length_um,304267
corwen_ca,bench_miss_gbps,32
corwen_ca,bench_shift_end_ns,2044
corwen_ca,bench_shift_start_ns,1044
corwen_ca,bench_storm_end_ns,3953
corwen_ca,bench_storm_start_ns,953
corwen_ca,cell_area_um2,8099.88
corwen_ca,core_area_um2,67110
corwen_ca,die_area_um2,69368.1
corwen_ca,excepted_endpoints,225
corwen_ca,exceptions,15
corwen_ca,hold_slack_ns,0.006829
corwen_ca,max_delays_ns,3.8
corwen_ca,period_ns,1
corwen_ca,power_mw,142.09
corwen_ca,setup_slack_ns,-0.083356
corwen_ca,synth_cells,35487
corwen_ca,timed_endpoints,71864
corwen_ca,wire_length_um,663010
