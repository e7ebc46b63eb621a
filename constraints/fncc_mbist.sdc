create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_ctrl -period 20.0 [get_ports clk_ctrl]

# memory test with scan off
# bist_en is left free, so that its rise into memory test and its fall out of
# it are timed with its budget at the bist_port registers
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source $here/fncc_environment.sdc
source $here/fncc_interfaces.sdc
source $here/fncc_scan.sdc
source $here/fncc_crossings.sdc
