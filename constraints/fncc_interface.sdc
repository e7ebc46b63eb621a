set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.5 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]
set core_period [get_property [get_clocks clk_core] period]
set ctrl_period [get_property [get_clocks clk_ctrl] period]

# map tiles, west edge
set map_in [get_ports {map_valid map_data[*] map_last}]
set_input_delay {*}$core -max 3.3 $map_in
set_input_delay {*}$core -min 0.0 $map_in
set_output_delay {*}$core -max 3.3 [get_ports map_ready]
set_output_delay {*}$core -min 0.0 [get_ports map_ready]

# templates, notch edges
set tpl_in [get_ports {tpl_valid tpl_data[*] tpl_last}]
set_input_delay {*}$core -max 3.0 $tpl_in
set_input_delay {*}$core -min 0.0 $tpl_in
set_output_delay {*}$core -max 3.0 [get_ports tpl_ready]
set_output_delay {*}$core -min 0.0 [get_ports tpl_ready]

# results, south edge
set res_out [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$core -max 3.75 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.75 $res_out
set_output_delay {*}$core -min 0.0 $res_out

# register port on the control clock
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctrl -max 10.0 $reg_in
set_input_delay {*}$ctrl -min 0.0 $reg_in
set_output_delay {*}$ctrl -max 10.0 $reg_out
set_output_delay {*}$ctrl -min 0.0 $reg_out

# memory test port, half the core period
set bist_in [get_ports {bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $bist_in
set_input_delay {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports {bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_dout[*]}]

# scan, 40% of the period of each chain's clock
# chains 0 to 5 hold clk_core flops and chains 6 and 7 clk_ctrl flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set ctrl_scan_in [get_ports {scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ctrl_scan_out [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$ctrl -max [expr {0.4 * $ctrl_period}] $ctrl_scan_in
set_input_delay {*}$ctrl -min 0.0 $ctrl_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$ctrl -max [expr {0.4 * $ctrl_period}] $ctrl_scan_out
set_output_delay {*}$ctrl -min 0.0 $ctrl_scan_out

set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$ctrl -max [expr {0.4 * $ctrl_period}] -add_delay $test_in
set_input_delay {*}$ctrl -min 0.0 -add_delay $test_in

# resets
# Both resets are asserted asynchronously and released through reset_sync, so
# the port is bounded to every reset pin that it reaches and has no hold check.
set resets [get_ports {rst_core_n rst_ctrl_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# The core and control clocks are asynchronous. Requests and acknowledges
# enter sync_2ff, and the words they qualify stay in their holding registers
# while the request is up, so these paths are bounded to one core period with
# no hold check. Any other path between the clocks stays timed and fails.
set core_syncs [get_pins {u_control_regs.u_cfg_req_sync.first*/D u_control_regs.u_status_ack_sync.first*/D}]
set ctrl_syncs [get_pins {u_control_regs.u_cfg_ack_sync.first*/D u_control_regs.u_status_req_sync.first*/D}]
set config_words [get_cells u_control_regs.cfg_hold_*]
set status_words [get_cells u_control_regs.status_hold_*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ctrl] -to $core_syncs
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $ctrl_syncs
set_max_delay $core_period -ignore_clock_latency -from $config_words -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from $status_words -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to $core_syncs
set_false_path -hold -from [get_clocks clk_core] -to $ctrl_syncs
set_false_path -hold -from $config_words -to [get_clocks clk_core]
set_false_path -hold -from $status_words -to [get_clocks clk_ctrl]
