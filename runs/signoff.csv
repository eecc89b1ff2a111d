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
lemvig_sector,power_mw,15.3999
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
lemvig_sector-lowpower,power_mw,12.7854
lemvig_sector-lowpower,setup_slack_ns,0.217132
lemvig_sector-lowpower,synth_cells,12686
lemvig_sector-lowpower,timed_endpoints,18940
lemvig_sector-lowpower,wire_length_um,596609
lemvig_tf,bench_latency_cycles,26
lemvig_tf,bench_mbist_cycles,10250
lemvig_tf,bench_seeds_per_crossing,4
lemvig_tf,bench_workload_end_ns,248550
lemvig_tf,bench_workload_start_ns,227550
lemvig_tf,cell_area_um2,211814
lemvig_tf,core_area_um2,5.70234e+06
lemvig_tf,die_area_um2,5.77155e+06
lemvig_tf,excepted_endpoints,4538
lemvig_tf,exceptions,8
lemvig_tf,hold_slack_ns,0.059074
lemvig_tf,max_delays_ns,30
lemvig_tf,period_ns,12.5
lemvig_tf,power_mw,157.799
lemvig_tf,setup_slack_ns,1.92841
lemvig_tf,synth_cells,8009
lemvig_tf,timed_endpoints,33362
lemvig_tf,wire_length_um,2.60084e+06
lemvig_tf-lowpower,bench_latency_cycles,26
lemvig_tf-lowpower,bench_mbist_cycles,10250
lemvig_tf-lowpower,bench_seeds_per_crossing,4
lemvig_tf-lowpower,bench_workload_end_ns,248550
lemvig_tf-lowpower,bench_workload_start_ns,227550
lemvig_tf-lowpower,cell_area_um2,216200
lemvig_tf-lowpower,core_area_um2,5.70234e+06
lemvig_tf-lowpower,die_area_um2,5.77155e+06
lemvig_tf-lowpower,excepted_endpoints,4550
lemvig_tf-lowpower,exceptions,8
lemvig_tf-lowpower,hold_slack_ns,0.074814
lemvig_tf-lowpower,max_delays_ns,30
lemvig_tf-lowpower,period_ns,12.5
lemvig_tf-lowpower,power_mw,129.011
lemvig_tf-lowpower,setup_slack_ns,1.86122
lemvig_tf-lowpower,synth_cells,8340
lemvig_tf-lowpower,timed_endpoints,33486
lemvig_tf-lowpower,wire_length_um,2.59961e+06
lemvig_tf-revb,bench_latency_cycles,26
lemvig_tf-revb,bench_mbist_cycles,10250
lemvig_tf-revb,bench_seeds_per_crossing,4
lemvig_tf-revb,bench_workload_end_ns,248550
lemvig_tf-revb,bench_workload_start_ns,227550
lemvig_tf-revb,cell_area_um2,214974
lemvig_tf-revb,core_area_um2,5.70234e+06
lemvig_tf-revb,die_area_um2,5.77155e+06
lemvig_tf-revb,excepted_endpoints,4550
lemvig_tf-revb,exceptions,8
lemvig_tf-revb,hold_slack_ns,0.069492
lemvig_tf-revb,max_delays_ns,30
lemvig_tf-revb,period_ns,12.5
lemvig_tf-revb,power_mw,157.948
lemvig_tf-revb,setup_slack_ns,1.90601
lemvig_tf-revb,synth_cells,8470
lemvig_tf-revb,timed_endpoints,33422
lemvig_tf-revb,wire_length_um,2.6465e+06
