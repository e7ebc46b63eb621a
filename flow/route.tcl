source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count 6

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/fncc_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc report_latency {stage} {
    foreach clock {clk_core clk_ctrl} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set arrivals [lsort -real $arrivals]
        puts [format "%s %s: %d registers, latency %.3f to %.3f ns at the slow corner" $stage $clock \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    }
}

proc report_srams {stage} {
    foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
        set name [get_full_name $sram]
        set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
        set total 0.0
        set count 0
        set slack Inf
        foreach pin [get_pins $name/A_DOUT*] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set register [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
                if {[llength $register]} {
                    set total [expr {$total + [get_property $register arrival_max_rise]}]
                    incr count
                }
            }
        }
        puts [format "%s %s: A_CLK at %.3f ns, %d read registers at %.3f ns, read slack %.3f ns" $stage $name \
            $clock $count [expr {$total / $count}] $slack]
    }
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s: setup %s ns (tns %s), hold %s ns (tns %s)" $stage $corner \
            [ns [sta::worst_slack_scene $scene max]] [ns [sta::total_negative_slack_scene_cmd $scene max]] \
            [ns [sta::worst_slack_scene $scene min]] [ns [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Modes differ in their exceptions, and a later read_sdc keeps those of the
# earlier one, so each mode is timed in a session of its own.
proc report_modes {stage odb parasitics} {
    foreach mode {func shift mbist} {
        set session [list {source flow/config.tcl} \
            {set_thread_count 6} \
            {define_corners slow fast} \
            {foreach lib $slow_libs { read_liberty -corner slow $lib }} \
            {foreach lib $fast_libs { read_liberty -corner fast $lib }} \
            [list read_db $odb] \
            {set_wire_rc -signal -layer Metal3} \
            {set_wire_rc -clock -layer Metal5} \
            {*}$parasitics \
            {set ::clock_tree_built 1} \
            [list read_sdc constraints/fncc_$mode.sdc] \
            [list proc ns {seconds} [info body ns]] \
            [list proc report_slack {stage} [info body report_slack]] \
            [list report_slack "$stage $mode"]]
        set result [exec openroad -no_init -exit << [join $session \n] 2>@1]
        foreach line [split $result \n] {
            if {[string match "$stage $mode *" $line] || [string match {*ERROR*} $line]} {
                puts $line
            }
        }
    }
}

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
