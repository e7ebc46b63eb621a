# resets
# Both resets are asserted asynchronously and released through reset_sync, so
# the port is bounded to every reset pin that it reaches and has no hold check.
# The bound is the functional core period in every mode, shift included.
set bound 8.333
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay $bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# The core and control clocks are asynchronous. Requests and acknowledges
# enter sync_2ff, and the words they qualify stay in their holding registers
# while the request is up, so these paths are bounded to the functional core
# period with no hold check. Any other path between the clocks stays timed, and
# fails.
set core_syncs [get_pins {u_control_regs.u_cfg_req_sync.first*/D u_control_regs.u_status_ack_sync.first*/D}]
set ctrl_syncs [get_pins {u_control_regs.u_cfg_ack_sync.first*/D u_control_regs.u_status_req_sync.first*/D}]
set config_words [get_cells u_control_regs.cfg_hold_*]
set status_words [get_cells u_control_regs.status_hold_*]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_ctrl] -to $core_syncs
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to $ctrl_syncs
set_max_delay $bound -ignore_clock_latency -from $config_words -to [get_clocks clk_core]
set_max_delay $bound -ignore_clock_latency -from $status_words -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to $core_syncs
set_false_path -hold -from [get_clocks clk_core] -to $ctrl_syncs
set_false_path -hold -from $config_words -to [get_clocks clk_core]
set_false_path -hold -from $status_words -to [get_clocks clk_ctrl]
