source flow/config.tcl
set out $::env(FLOW_OUT)
set stage $::env(STAGE)
set mode $::env(MODE)
set_thread_count $threads

read_db $out/$stage.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/fncc_$mode.sdc
source flow/wire.tcl
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
