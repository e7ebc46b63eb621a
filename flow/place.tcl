source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc constraints/fncc_func.sdc
set block [ord::get_db_block]

# The placer does not keep cells out of the notch, and pulls the test bus
# registers, which reach all nine SRAMs, up to 550 um into it. Repair puts
# buffers there too. Each cell found there is moved to the nearer of the
# notch's two inner edges before legalization.
proc leave_notch {} {
    global block
    set die [$block getDieArea]
    set notch_x [expr {[$die dx] / 2}]
    set notch_y [expr {[$die dy] / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y || [$inst isFixed]} {
            continue
        }
        if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
            $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
        } else {
            $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
        }
        incr moved
    }
    puts "moved out of the notch: $moved"
}

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# global placement
global_placement -density $place_density -timing_driven -skip_io
leave_notch

source flow/scan_chains.tcl

# electrical repair
# The mode pins are freed here, because nets held constant by case analysis
# get no slew repair and scan_en reaches every flop. Slew is repaired to the
# 1.0 ns of the flight stepping. buf_1 is kept out of the fanout trees, where
# chains of it cost 0.3 to 0.4 ns a level.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
unset_case_analysis [get_ports {test_mode scan_en bist_en}]
set_dont_use sg13g2_buf_1
estimate_parasitics -placement
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin

# A second pass is needed because the buffers that the first one adds for
# fanout can be left driving loads spread over the die, such as the SRAM test
# buses, whose pins allow only 0.595 ns.
repair_design -cap_margin $max_cap_margin

# setup repair in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
leave_notch

global_connect
report_design_area
report_worst_slack -max -digits 3

write_db $out/place.odb
