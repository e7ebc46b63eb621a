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
read_db $out/route.odb
set ::clock_tree_built 1
source flow/repair_setup.tcl

# Repair on the routed wires
# Slew, capacitance, setup and hold are repaired again on the parasitics that
# the route stage extracted, since the estimate before routing cannot see
# detours and coupling. Nets whose resizing or new buffers change no pin keep
# their extracted values; the others are estimated from their global routes.
# Only nets whose pins changed or moved lose their wires and are routed again.
read_spef -corner slow $out/route_slow.spef
read_spef -corner fast $out/route_fast.spef
set_propagated_clock [all_clocks]

proc pin_places {} {
    global block
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

report_slack "eco before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set before [pin_places]
global_route -start_incremental

# The mode pins are constant in every mode, so their nets are repaired with
# the case analysis lifted, as in the earlier stages. A slew margin of 10%
# covers the difference between the repair's own slew and the timer's on
# the SRAM test inputs, whose limit is 0.38 ns.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin -slew_margin 10
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin -slew_margin 10
foreach mode {func mbist} {
    read_sdc constraints/fncc_$mode.sdc
    set_max_transition $max_slew_ns [current_design]
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.06
}
read_sdc constraints/fncc_shift.sdc
repair_timing -hold -hold_margin 0.06
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
detailed_placement
check_placement -verbose

set after [pin_places]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr changed
    }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# Routed again from the guides
# With only the changed nets' wires removed, the router stopped on pins of
# untouched cells beside the new ones that had no access point left
# (DRT-1231). Every signal wire is removed, and the global routes are kept.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# antennas, fill and detailed route, as in the route stage
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
filler_placement $fillers
global_connect
check_placement -verbose
set route_arguments [list -output_drc $out/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $out/reports/eco_antennas.txt
report_design_area

write_db $out/eco.odb

# extracted timing, as in the route stage
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/eco_fast.spef
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
set_max_transition $max_slew_ns [current_design]
report_srams eco
report_latency eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes eco $out/eco.odb [list "read_spef -corner slow $out/eco_slow.spef" \
    "read_spef -corner fast $out/eco_fast.spef"]
