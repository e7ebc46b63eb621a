name,figure,value
fncc,bench_peak_latency_cycles,2892
fncc,bench_template_switch_cycles,6089
fncc,bench_tile_interval_cycles,3267
fncc,cell_area_um2,1.02885e+06
fncc,core_area_um2,4.57229e+06
fncc,die_area_um2,4.57229e+06
fncc,excepted_endpoints,6038
fncc,exceptions,21
fncc,hold_slack_ns,0.066804
fncc,max_delays_ns,8.333
fncc,period_ns,8.333
fncc,power_mw,63.4498
fncc,search_ms,27.928
fncc,setup_slack_ns,0.338593
fncc,synth_cells,41684
fncc,timed_endpoints,53362
fncc,wire_length_um,3.64173e+06
fncc_flight,bench_peak_latency_cycles,2892
fncc_flight,bench_template_switch_cycles,6089
fncc_flight,bench_tile_interval_cycles,3267
fncc_flight,cell_area_um2,1.03474e+06
fncc_flight,core_area_um2,4.57229e+06
fncc_flight,die_area_um2,4.57229e+06
fncc_flight,excepted_endpoints,6038
fncc_flight,exceptions,21
fncc_flight,hold_slack_ns,0.110564
fncc_flight,max_delays_ns,8.333
fncc_flight,moved_pct,0
fncc_flight,period_ns,8.333
fncc_flight,power_mw,63.5252
fncc_flight,search_ms,27.928
fncc_flight,setup_slack_ns,0.35782
fncc_flight,synth_cells,41684
fncc_flight,timed_endpoints,53362
fncc_flight,wire_length_um,3.65168e+06
fncc_flight_b,bench_peak_latency_cycles,2892
fncc_flight_b,bench_template_switch_cycles,6089
fncc_flight_b,bench_tile_interval_cycles,3267
fncc_flight_b,cell_area_um2,1.03474e+06
fncc_flight_b,core_area_um2,4.57229e+06
fncc_flight_b,die_area_um2,4.57229e+06
fncc_flight_b,excepted_endpoints,6048
fncc_flight_b,exceptions,21
fncc_flight_b,hold_slack_ns,0.110564
fncc_flight_b,max_delays_ns,8.333
fncc_flight_b,period_ns,8.333
fncc_flight_b,power_mw,63.5512
fncc_flight_b,search_ms,27.928
fncc_flight_b,setup_slack_ns,0.357942
fncc_flight_b,synth_cells,41650
fncc_flight_b,timed_endpoints,53407
fncc_flight_b,wire_length_um,3.66141e+06
