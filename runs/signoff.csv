name,figure,value
rse_capture,bench_cycles_per_die,281
rse_capture,bench_max_die_gap,318
rse_capture,bench_mbist_cycles,2626
rse_capture,bench_mbist_cycles_bench,2630
rse_capture,cell_area_um2,4483.6
rse_capture,core_area_um2,28781
rse_capture,die_area_um2,29040.7
rse_capture,excepted_endpoints,0
rse_capture,exceptions,5
rse_capture,hold_slack_ns,0.005889
rse_capture,period_ns,1
rse_capture,power_mw,94.9584
rse_capture,setup_slack_ns,0.114081
rse_capture,synth_cells,20720
rse_capture,timed_endpoints,46986
rse_capture,wire_length_um,452105
rse_lane,bench_cycles_per_die,281
rse_lane,bench_max_die_gap,318
rse_lane,bench_mbist_cycles,2626
rse_lane,bench_mbist_cycles_bench,2630
rse_lane,cell_area_um2,3345.82
rse_lane,core_area_um2,11677.8
rse_lane,die_area_um2,11860.2
rse_lane,excepted_endpoints,2022
rse_lane,exceptions,7
rse_lane,hold_slack_ns,0.005858
rse_lane,max_delays_ns,0.25
rse_lane,period_ns,1
rse_lane,power_mw,24.7771
rse_lane,setup_slack_ns,0.023063
rse_lane,synth_cells,16242
rse_lane,timed_endpoints,28083
rse_lane,wire_length_um,254574
rse_top,bench_cycles_per_die,281
rse_top,bench_max_die_gap,318
rse_top,bench_mbist_cycles,2626
rse_top,bench_mbist_cycles_bench,2630
rse_top,cell_area_um2,4715.41
rse_top,core_area_um2,100739
rse_top,die_area_um2,101657
rse_top,excepted_endpoints,327
rse_top,exceptions,12
rse_top,hold_slack_ns,0.002934
rse_top,max_delays_ns,6.9
rse_top,period_ns,1
rse_top,power_mw,214.97
rse_top,setup_slack_ns,0.0042
rse_top,synth_cells,16239
rse_top,timed_endpoints,51107
rse_top,wire_length_um,396040
