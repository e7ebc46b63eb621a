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

# timed paths at every port, read by scripts/port_timing.py
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] == "input"} {
        set side -from
    } else {
        set side -to
    }
    foreach delay {max min} {
        set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set timed untimed
        foreach path $paths {
            if {![$path is_unconstrained]} {
                set timed timed
            }
        }
        puts "port_timing $name $delay $timed"
    }
}
