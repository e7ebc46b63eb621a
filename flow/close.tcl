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
read_db $out/eco.odb
set ::clock_tree_built 1
source flow/repair_setup.tcl

# Second repair on extracted parasitics
# The first round missed its targets by 0.2 ns of setup and 0.1 ns of hold,
# because the nets it changed were timed with no wire at all (EST-0027) and
# every net was routed again after it. The margins are widened by as much.
# A placement estimate under the SPEF, for the changed nets, stops repair
# with EST-0104.
set_propagated_clock [all_clocks]
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_slack "close before"

remove_fillers
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin -slew_margin 10
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin -slew_margin 10
foreach mode {func mbist} {
    read_sdc constraints/fncc_$mode.sdc
    set_max_transition $max_slew_ns [current_design]
    repair_timing -setup -setup_margin 0.25
    repair_timing -hold -hold_margin 0.12
}
read_sdc constraints/fncc_shift.sdc
repair_timing -hold -hold_margin 0.12
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
detailed_placement
check_placement -verbose
report_slack "close repaired"

# Route again from scratch
# The first round's antenna repair put diodes on nets that already had
# some, up to 46 on one net, and their load broke the slew limit. Every
# diode that routing added is removed with the wires, and the block is
# routed again as in the route stage. The port diodes stay.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && ![string match port_diode_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "close: $removed routing diodes removed"
global_connect

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $out/reports/close_congestion.rpt -verbose
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

set route_arguments [list -output_drc $out/reports/close_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $out/reports/close_antennas.txt
report_design_area

write_db $out/close.odb

# extracted timing, as in the route stage
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/close_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/close_fast.spef
read_spef -corner slow $out/close_slow.spef
read_spef -corner fast $out/close_fast.spef
set_max_transition $max_slew_ns [current_design]
report_srams close
report_latency close
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes close $out/close.odb [list "read_spef -corner slow $out/close_slow.spef" \
    "read_spef -corner fast $out/close_fast.spef"]
