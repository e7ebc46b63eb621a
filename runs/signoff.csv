name,figure,value
fncc,bench_peak_latency_cycles,2892
fncc,bench_template_switch_cycles,6089
fncc,bench_tile_interval_cycles,3267
fncc,cell_area_um2,1.00841e+06
fncc,core_area_um2,4.57229e+06
fncc,die_area_um2,4.57229e+06
fncc,excepted_endpoints,6024
fncc,exceptions,22
fncc,hold_slack_ns,0.105273
fncc,max_delays_ns,8.333
fncc,period_ns,8.333
fncc,power_mw,63.9614
fncc,search_ms,27.928
fncc,setup_slack_ns,0.22932
fncc,synth_cells,41517
fncc,timed_endpoints,53228
fncc,wire_length_um,3.63879e+06
fncc_flight,bench_peak_latency_cycles,2892
fncc_flight,bench_template_switch_cycles,6089
fncc_flight,bench_tile_interval_cycles,3267
fncc_flight,cell_area_um2,1.01236e+06
fncc_flight,core_area_um2,4.57229e+06
fncc_flight,die_area_um2,4.57229e+06
fncc_flight,excepted_endpoints,6024
fncc_flight,exceptions,22
fncc_flight,hold_slack_ns,0.10797
fncc_flight,max_delays_ns,8.333
fncc_flight,moved_pct,0.0017133
fncc_flight,period_ns,8.333
fncc_flight,power_mw,64.0097
fncc_flight,search_ms,27.928
fncc_flight,setup_slack_ns,0.299869
fncc_flight,synth_cells,41517
fncc_flight,timed_endpoints,53228
fncc_flight,wire_length_um,3.64828e+06
