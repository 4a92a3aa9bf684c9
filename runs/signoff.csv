name,figure,value
sdu,bench_burst_end_ns,14605.3
sdu,bench_burst_start_ns,11905.1
sdu,bench_clocks_per_shift,2
sdu,bench_mbist_a_end_ns,54023.1
sdu,bench_mbist_a_start_ns,11591
sdu,bench_mbist_cycles,17458
sdu,bench_record_latency_cycles,7
sdu,bench_records_per_shift,1
sdu,cell_area_um2,635646
sdu,core_area_um2,4.44915e+06
sdu,die_area_um2,4.5345e+06
sdu,excepted_endpoints,12832
sdu,exceptions,28
sdu,hold_slack_ns,0.072803
sdu,max_delays_ns,80.333
sdu,period_ns,8.333
sdu,power_mw,69.8397
sdu,setup_slack_ns,1.27032
sdu,synth_cells,22682
sdu,timed_endpoints,71858
sdu,wire_length_um,2.82999e+06
