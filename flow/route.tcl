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
detailed_placement
global_connect

# global route
# Metal2 and Metal3 carry most pin access, so they keep the larger reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $out/reports/route_congestion.rpt -verbose} message]} {
    write_db $out/route_failed.odb
    error "global route: $message"
}
estimate_parasitics -global_routing
report_slack "global func"

# antennas and fill
# Global routes are repaired to half the antenna limit. A 30% margin left 147
# nets over the limit after detailed routing, and each repair there costs
# another routing pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
# The router keeps to the layers set above and reaches pins on Metal1, so no
# signal goes above Metal5. TopMetal1 carries only the grid and TopMetal2
# belongs to the chip.
set route_arguments [list -output_drc $out/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $out/reports/route_antennas.txt
report_design_area

write_db $out/route.odb

# extracted timing
# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% up and down, as sign-off does. Each adjust_rc scales the
# extracted values, not the previous adjustment.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/route_fast.spef
read_spef -corner slow $out/route_slow.spef
read_spef -corner fast $out/route_fast.spef
set_max_transition $max_slew_ns [current_design]
report_srams route
report_latency route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes route $out/route.odb [list "read_spef -corner slow $out/route_slow.spef" \
    "read_spef -corner fast $out/route_fast.spef"]
