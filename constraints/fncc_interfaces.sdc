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
