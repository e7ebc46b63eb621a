source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/place.odb
foreach lib $slow_libs {
    read_liberty $lib
}

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
report_design_area

write_db $out/detail.odb
