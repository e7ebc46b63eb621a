create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]

# shift mode opens the clock gates and selects the scan inputs of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source $here/fncc_environment.sdc
source $here/fncc_scan.sdc
source $here/fncc_crossings.sdc

# The tester holds the functional ports still during shift. They are bounded
# like asynchronous ports, with no hold check, so that no path from or to them
# is left untimed.
set held_in [get_ports {map_valid map_data[*] map_last tpl_valid tpl_data[*] tpl_last res_ready
    reg_req reg_write reg_addr[*] reg_wdata[*]
    bist_en bist_sel[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set held_out [get_ports {map_ready tpl_ready res_valid res_data[*] res_last reg_ack reg_rdata[*] bist_dout[*]}]
set_max_delay $bound -ignore_clock_latency -from $held_in
set_max_delay $bound -ignore_clock_latency -to $held_out
set_false_path -hold -from $held_in
set_false_path -hold -to $held_out
