source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/floorplan.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set block [ord::get_db_block]

# flops to scan twins
scan_replace

# shift enable
# The chains themselves are stitched after global placement, in placement order.
set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        [$inst findITerm SCE] connect $enable
        incr count
    }
}
puts "scan flops: $count"

write_db $out/scan.odb
