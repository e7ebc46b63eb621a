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
source flow/droute.tcl
source flow/eco_lib.tcl
source flow/diodes.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_slack "close before"

# nets that the repair round's own route left near a limit
# The round sizes its fixes before its incremental route, so a net whose
# new route runs longer than its estimate can end over its slew limit (the
# seventh route left row_out_re[13] at 1.75 ns against 1.0 ns). On the
# round's extraction each such net gets a buffer beside its driver, and the
# changed nets are routed again.
remove_fillers
set cells_before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [pin_places]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set_max_transition $max_slew_ns [current_design]
set near [nets_near_limit $before 0.1 [expr {$max_cap_margin / 100.0}]]
puts "close: [buffer_at_driver $near close] nets buffered at their driver"
read_sdc constraints/fncc_func.sdc

# clock pins near their slew limit
# Clock pins may see 150 ps at the typical corner, about 0.2 ns at the slow
# corner. A gate's bank can lie spread over the die, and a branch of the
# transpose buffer's write counters ran 270 um to five registers at 0.215 ns
# (158 ps typical). Registers over 0.18 ns get a buffer among them. Late
# registers of one net more than 150 um apart get a buffer each group: one
# buffer in the middle of that bank's five counters and ``write_target``,
# 540 um away, left the latter at 243 ps typical.
set clock_pin_slew 0.18
set group_reach [expr {150.0 * $dbu}]
set late [dict create]
foreach pin [all_registers -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin slew_max] > $clock_pin_slew} {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set group 0
        while {[dict exists $late [list $net_name $group]]} {
            lassign [[[sta::sta_to_db_pin [lindex [dict get $late [list $net_name $group]] 0]] getInst] getLocation] gx gy
            if {abs($gx - $px) + abs($gy - $py) <= $group_reach} {
                break
            }
            incr group
        }
        dict lappend late [list $net_name $group] $pin
    }
}
set clock_buffers 0
dict for {key pins} $late {
    set net_name [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        set x [expr {$x + $px / double([llength $pins])}]
        set y [expr {$y + $py / double([llength $pins])}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkbuf_close_ \
        -net_name clknet_close_
    set branch [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $branch setSigType CLOCK
    incr clock_buffers
    puts "close: $net_name, [llength $pins] clock pins over $clock_pin_slew ns, buffered by\
        [[[$branch getFirstOutput] getInst] getName]"
}
puts "close: $clock_buffers clock buffers added"

# hold after the new clock buffers, in every mode as the repair round does,
# each with its own case analysis
foreach mode {func mbist shift} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    read_sdc constraints/fncc_$mode.sdc
    repair_timing -hold -hold_margin 0.1
}
read_sdc constraints/fncc_func.sdc
report_slack "close repaired"

# nets that the hold repair made
# They carry no extraction, and a hold cell left driving an SRAM input read
# 0.69 ns at sign-off against the pin's 0.60 ns. They are repaired on the
# placement estimate, while every other net keeps the round's extraction.
estimate_parasitics -placement
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin -slew_margin 10
read_sdc constraints/fncc_func.sdc
macro_diodes close

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
dict for {name pins} [pin_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "close: %d cells added, %d nets changed" \
    [expr {[llength [$block getInsts]] - $cells_before}] [llength $changed]]
global_route -end_incremental -congestion_report_file $out/reports/close_congestion.rpt

filler_placement $fillers
global_connect
check_placement -verbose
route_detail close
write_db $out/close.odb

extract_corners close
report_routed close $out/close.odb
