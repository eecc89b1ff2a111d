name,figure,value
lemvig_sector,bench_latency_cycles,26
lemvig_sector,bench_mbist_cycles,10250
lemvig_sector,bench_seeds_per_crossing,4
lemvig_sector,bench_workload_end_ns,248550
lemvig_sector,bench_workload_start_ns,227550
lemvig_sector,cell_area_um2,192956
lemvig_sector,core_area_um2,332669
lemvig_sector,die_area_um2,344580
lemvig_sector,excepted_endpoints,2442
lemvig_sector,exceptions,3
lemvig_sector,hold_slack_ns,0.05481
lemvig_sector,max_delays_ns,6
lemvig_sector,period_ns,12.5
lemvig_sector,power_mw,15.4085
lemvig_sector,setup_slack_ns,0.205194
lemvig_sector,synth_cells,13936
lemvig_sector,timed_endpoints,18733
lemvig_sector,wire_length_um,630652
lemvig_sector-lowpower,bench_latency_cycles,26
lemvig_sector-lowpower,bench_mbist_cycles,10250
lemvig_sector-lowpower,bench_seeds_per_crossing,4
lemvig_sector-lowpower,bench_workload_end_ns,248550
lemvig_sector-lowpower,bench_workload_start_ns,227550
lemvig_sector-lowpower,cell_area_um2,186379
lemvig_sector-lowpower,core_area_um2,332669
lemvig_sector-lowpower,die_area_um2,344580
lemvig_sector-lowpower,excepted_endpoints,2442
lemvig_sector-lowpower,exceptions,3
lemvig_sector-lowpower,hold_slack_ns,0.032196
lemvig_sector-lowpower,max_delays_ns,6
lemvig_sector-lowpower,period_ns,12.5
lemvig_sector-lowpower,power_mw,12.7934
lemvig_sector-lowpower,setup_slack_ns,0.217132
lemvig_sector-lowpower,synth_cells,12686
lemvig_sector-lowpower,timed_endpoints,18940
lemvig_sector-lowpower,wire_length_um,596609
lemvig_tf,bench_latency_cycles,26
lemvig_tf,bench_mbist_cycles,10250
lemvig_tf,bench_seeds_per_crossing,4
lemvig_tf,bench_workload_end_ns,248550
lemvig_tf,bench_workload_start_ns,227550
lemvig_tf,cell_area_um2,216531
lemvig_tf,core_area_um2,5.70234e+06
lemvig_tf,die_area_um2,5.77155e+06
lemvig_tf,excepted_endpoints,4150
lemvig_tf,exceptions,8
lemvig_tf,hold_slack_ns,0.06982
lemvig_tf,max_delays_ns,30
lemvig_tf,period_ns,12.5
lemvig_tf,power_mw,158.868
lemvig_tf,setup_slack_ns,1.2084
lemvig_tf,synth_cells,8074
lemvig_tf,timed_endpoints,32787
lemvig_tf,wire_length_um,2.70035e+06
lemvig_tf-lowpower,bench_latency_cycles,26
lemvig_tf-lowpower,bench_mbist_cycles,10250
lemvig_tf-lowpower,bench_seeds_per_crossing,4
lemvig_tf-lowpower,bench_workload_end_ns,248550
lemvig_tf-lowpower,bench_workload_start_ns,227550
lemvig_tf-lowpower,cell_area_um2,215679
lemvig_tf-lowpower,core_area_um2,5.70234e+06
lemvig_tf-lowpower,die_area_um2,5.77155e+06
lemvig_tf-lowpower,excepted_endpoints,4162
lemvig_tf-lowpower,exceptions,8
lemvig_tf-lowpower,hold_slack_ns,0.040393
lemvig_tf-lowpower,max_delays_ns,30
lemvig_tf-lowpower,period_ns,12.5
lemvig_tf-lowpower,power_mw,127.928
lemvig_tf-lowpower,setup_slack_ns,1.72372
lemvig_tf-lowpower,synth_cells,8437
lemvig_tf-lowpower,timed_endpoints,32031
lemvig_tf-lowpower,wire_length_um,2.76261e+06
lemvig_tf-revb,bench_latency_cycles,26
lemvig_tf-revb,bench_mbist_cycles,10250
lemvig_tf-revb,bench_seeds_per_crossing,4
lemvig_tf-revb,bench_workload_end_ns,248550
lemvig_tf-revb,bench_workload_start_ns,227550
lemvig_tf-revb,cell_area_um2,220076
lemvig_tf-revb,core_area_um2,5.70234e+06
lemvig_tf-revb,die_area_um2,5.77155e+06
lemvig_tf-revb,excepted_endpoints,4162
lemvig_tf-revb,exceptions,8
lemvig_tf-revb,hold_slack_ns,0.069777
lemvig_tf-revb,max_delays_ns,30
lemvig_tf-revb,period_ns,12.5
lemvig_tf-revb,power_mw,159.022
lemvig_tf-revb,setup_slack_ns,1.16016
lemvig_tf-revb,synth_cells,8414
lemvig_tf-revb,timed_endpoints,32847
lemvig_tf-revb,wire_length_um,2.74472e+06
