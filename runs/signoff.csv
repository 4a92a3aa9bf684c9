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
sdu_150,bench_burst_end_ns,12112.4
sdu_150,bench_burst_start_ns,9952
sdu_150,bench_clocks_per_shift,2
sdu_150,bench_mbist_a_end_ns,44003.1
sdu_150,bench_mbist_a_start_ns,10024.4
sdu_150,bench_mbist_cycles,20550
sdu_150,bench_record_latency_cycles,7
sdu_150,bench_records_per_shift,1
sdu_150,cell_area_um2,701229
sdu_150,core_area_um2,4.44915e+06
sdu_150,die_area_um2,4.5345e+06
sdu_150,excepted_endpoints,20420
sdu_150,exceptions,28
sdu_150,hold_slack_ns,0.067084
sdu_150,max_delays_ns,77.967
sdu_150,period_ns,6.667
sdu_150,power_mw,89.7354
sdu_150,setup_slack_ns,0.373625
sdu_150,synth_cells,25735
sdu_150,timed_endpoints,77949
sdu_150,wire_length_um,3.23151e+06
sdu_compact,bench_burst_end_ns,14705.3
sdu_compact,bench_burst_start_ns,12005.1
sdu_compact,bench_clocks_per_shift,2
sdu_compact,bench_mbist_a_end_ns,54123.1
sdu_compact,bench_mbist_a_start_ns,11691
sdu_compact,bench_mbist_cycles,17458
sdu_compact,bench_record_latency_cycles,7
sdu_compact,bench_records_per_shift,1
sdu_compact,cell_area_um2,667931
sdu_compact,core_area_um2,3.6837e+06
sdu_compact,die_area_um2,3.7654e+06
sdu_compact,excepted_endpoints,14186
sdu_compact,exceptions,27
sdu_compact,hold_slack_ns,0.082785
sdu_compact,max_delays_ns,80.333
sdu_compact,period_ns,8.333
sdu_compact,power_mw,71.1636
sdu_compact,setup_slack_ns,1.17893
sdu_compact,synth_cells,25233
sdu_compact,timed_endpoints,77834
sdu_compact,wire_length_um,2.87802e+06
sdu_eco1,bench_burst_end_ns,14705.3
sdu_eco1,bench_burst_start_ns,12005.1
sdu_eco1,bench_clocks_per_shift,2
sdu_eco1,bench_mbist_a_end_ns,54123.1
sdu_eco1,bench_mbist_a_start_ns,11691
sdu_eco1,bench_mbist_cycles,17458
sdu_eco1,bench_record_latency_cycles,7
sdu_eco1,bench_records_per_shift,1
sdu_eco1,cell_area_um2,652075
sdu_eco1,core_area_um2,4.44915e+06
sdu_eco1,die_area_um2,4.5345e+06
sdu_eco1,excepted_endpoints,14210
sdu_eco1,exceptions,27
sdu_eco1,hold_slack_ns,0.091022
sdu_eco1,max_delays_ns,80.333
sdu_eco1,period_ns,8.333
sdu_eco1,power_mw,70.4794
sdu_eco1,setup_slack_ns,1.29194
sdu_eco1,synth_cells,25332
sdu_eco1,timed_endpoints,77762
sdu_eco1,wire_length_um,3.16614e+06
sdu_eco2,bench_burst_end_ns,14705.3
sdu_eco2,bench_burst_start_ns,12005.1
sdu_eco2,bench_clocks_per_shift,2
sdu_eco2,bench_mbist_a_end_ns,54123.1
sdu_eco2,bench_mbist_a_start_ns,11691
sdu_eco2,bench_mbist_cycles,17458
sdu_eco2,bench_record_latency_cycles,7
sdu_eco2,bench_records_per_shift,1
sdu_eco2,cell_area_um2,671355
sdu_eco2,core_area_um2,4.44915e+06
sdu_eco2,die_area_um2,4.5345e+06
sdu_eco2,excepted_endpoints,14210
sdu_eco2,exceptions,27
sdu_eco2,hold_slack_ns,0.075623
sdu_eco2,max_delays_ns,80.333
sdu_eco2,period_ns,8.333
sdu_eco2,power_mw,71.473
sdu_eco2,setup_slack_ns,1.29193
sdu_eco2,synth_cells,25332
sdu_eco2,timed_endpoints,77762
sdu_eco2,wire_length_um,3.18948e+06
sdu_eco3,bench_burst_end_ns,14705.3
sdu_eco3,bench_burst_start_ns,12005.1
sdu_eco3,bench_clocks_per_shift,2
sdu_eco3,bench_mbist_a_end_ns,54123.1
sdu_eco3,bench_mbist_a_start_ns,11691
sdu_eco3,bench_mbist_cycles,17458
sdu_eco3,bench_record_latency_cycles,7
sdu_eco3,bench_records_per_shift,1
sdu_eco3,cell_area_um2,671355
sdu_eco3,core_area_um2,4.44915e+06
sdu_eco3,die_area_um2,4.5345e+06
sdu_eco3,excepted_endpoints,14210
sdu_eco3,exceptions,27
sdu_eco3,hold_slack_ns,0.075623
sdu_eco3,max_delays_ns,80.333
sdu_eco3,period_ns,8.333
sdu_eco3,power_mw,71.4742
sdu_eco3,setup_slack_ns,1.29193
sdu_eco3,synth_cells,25330
sdu_eco3,timed_endpoints,77762
sdu_eco3,wire_length_um,3.19253e+06
sdu_lp,bench_burst_end_ns,14705.3
sdu_lp,bench_burst_start_ns,12005.1
sdu_lp,bench_clocks_per_shift,2
sdu_lp,bench_mbist_a_end_ns,54123.1
sdu_lp,bench_mbist_a_start_ns,11691
sdu_lp,bench_mbist_cycles,17458
sdu_lp,bench_record_latency_cycles,7
sdu_lp,bench_records_per_shift,1
sdu_lp,cell_area_um2,666563
sdu_lp,core_area_um2,3.6837e+06
sdu_lp,die_area_um2,3.7654e+06
sdu_lp,excepted_endpoints,14082
sdu_lp,exceptions,27
sdu_lp,hold_slack_ns,0.064731
sdu_lp,logic_power_mw,29.2087
sdu_lp,max_delays_ns,80.333
sdu_lp,period_ns,8.333
sdu_lp,power_mw,78.986
sdu_lp,setup_slack_ns,0.782689
sdu_lp,synth_cells,24590
sdu_lp,timed_endpoints,77870
sdu_lp,wire_length_um,2.91338e+06
