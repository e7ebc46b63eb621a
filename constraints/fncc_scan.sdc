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
