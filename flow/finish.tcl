source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count 6

read_db $out/close.odb
set block [ord::get_db_block]

check_placement
write_db $out/final.odb
write_def $out/final.def

# netlist without fill
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [$master getName] ni $fillers} {
        lappend fillers [$master getName]
    }
}
write_verilog -remove_cells $fillers $out/final.v

# gds
source flow/eco_lib.tcl
stream_gds $out/final.def $out/final.gds
