name,figure,value
fncc,bench_peak_latency_cycles,2892
fncc,bench_template_switch_cycles,6089
fncc,bench_tile_interval_cycles,3267
fncc,cell_area_um2,1.02474e+06
fncc,core_area_um2,4.43579e+06
fncc,die_area_um2,4.43615e+06
fncc,excepted_endpoints,6002
fncc,exceptions,22
fncc,hold_slack_ns,0.053533
fncc,max_delays_ns,8.333
fncc,period_ns,8.333
fncc,power_mw,78.9048
fncc,search_ms,27.928
fncc,setup_slack_ns,0.295528
fncc,synth_cells,44704
fncc,timed_endpoints,53059
fncc,wire_length_um,3.8786e+06
