source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count 12

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/cts.odb
set ::clock_tree_built 1
source flow/repair_setup.tcl

# port diodes
# The chip's wires into this block are invisible to its own antenna check and
# absent from its abstract, so every input gets a diode beside its pin.
set diode [$db findMaster sg13g2_antennanp]
set inward [expr {round(6.0 * $dbu)}]
set count 0
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        set x $inward
    } elseif {[$box yMin] == 0} {
        set y $inward
    } elseif {[$box getDX] > [$box getDY]} {
        set x [expr {$x - $inward}]
    } else {
        set y [expr {$y - $inward}]
    }
    set inst [odb::dbInst_create $block $diode "port_diode_[incr count]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$term getNet]
}
puts "port diodes: $count"
source flow/diodes.tcl
macro_diodes sram
detailed_placement
global_connect

source flow/droute.tcl
route_global route
estimate_parasitics -global_routing
report_slack "global func"
route_detail route
write_db $out/route.odb

extract_corners route
report_routed route $out/route.odb
