name,figure,value
sdu,bench_burst_end_ns,14705.3
sdu,bench_burst_start_ns,12005.1
sdu,bench_clocks_per_shift,2
sdu,bench_mbist_a_end_ns,54123.1
sdu,bench_mbist_a_start_ns,11691
sdu,bench_mbist_cycles,17458
sdu,bench_record_latency_cycles,7
sdu,bench_records_per_shift,1
sdu,cell_area_um2,622600
sdu,core_area_um2,4.44915e+06
sdu,die_area_um2,4.5345e+06
sdu,excepted_endpoints,12856
sdu,exceptions,27
sdu,hold_slack_ns,0.069158
sdu,max_delays_ns,80.333
sdu,period_ns,8.333
sdu,power_mw,69.6173
sdu,setup_slack_ns,1.43962
sdu,synth_cells,22682
sdu,timed_endpoints,77762
sdu,wire_length_um,2.9674e+06
