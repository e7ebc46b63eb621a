source flow/config.tcl
set base $::env(FLIGHT_BASE)
set out $::env(FLIGHT_OUT)
file mkdir $out/reports
set_thread_count 12

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $base/final.odb
set ::clock_tree_built 1
source flow/repair_setup.tcl
set_dont_use [concat $dont_use sg13g2_buf_1]

# flight constraints on the base extraction
# The port budgets follow the mean clock arrival, so the SDC is read again
# once the SPEF is in.
proc read_extracted {} {
    global base
    read_spef -corner slow $base/close_slow.spef
    read_spef -corner fast $base/close_fast.spef
}
read_extracted
read_sdc constraints/flight/fncc_func.sdc
set_propagated_clock [all_clocks]
report_slack "flight before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock tree stays as built
# The clock gates stay free, because the test_mode net reaches their SCE pins
# and repair_design stops (RSZ-3006) on a net with a load that it may not
# touch. The nets they drive are held.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
        continue
    }
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch] || [$master isBlock]} {
            continue
        }
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "flight: [llength $held] clock nets and cells held"

source flow/eco_lib.tcl
source flow/diodes.tcl

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [pin_places]
global_route -start_incremental

# Slew and capacitance on the extraction
# The mode pins are constant in every mode, so their nets are repaired with
# the case analysis lifted, as in the base stages. The slew margin is the
# base repair's 10%. At 20% the repair split the test-bus net of bit 4 of
# A_BIST_BM (0.50 ns against 0.595 ns at the SRAMs on the base) with an
# sg13g2_buf_2 for u_ms0 and u_ms1, whose routed branch then read 0.61 ns.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
repair_design -cap_margin $max_cap_margin -slew_margin 10
read_sdc constraints/flight/fncc_func.sdc
repair_design -cap_margin $max_cap_margin -slew_margin 10

# Slew and capacitance on the placement estimate
# Nets that repair creates have no extracted values (EST-0027), and the
# repair saw them with no wire. A buf_2 that it put on an SRAM test-bus bit
# came out at 0.66 ns against 0.6 ns after the route. Every net is estimated
# for this step and the extraction is read again after it, as the base eco
# stage does. repair_design never runs on an extraction read over an
# estimate, which stops it with EST-0104.
proc repair_estimated {} {
    global max_cap_margin
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode bist_en}]
    repair_design -cap_margin $max_cap_margin -slew_margin 10
    uplevel #0 {read_sdc constraints/flight/fncc_func.sdc}
    repair_design -cap_margin $max_cap_margin -slew_margin 10
}
repair_estimated
read_extracted

# Setup and hold by mode, each with its own case analysis
# New nets keep their placement estimate under the extraction.
# Hold is repaired to 0.1 ns over the flight uncertainty, to cover the nets
# that are routed again and the difference between this extraction and
# sign-off's. Base hold sits within 0.1 ns at about 40 endpoints.
foreach mode {func mbist} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    read_sdc constraints/flight/fncc_$mode.sdc
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.1
}
read_sdc constraints/flight/fncc_shift.sdc
repair_timing -hold -hold_margin 0.1

# the nets that timing repair added
repair_estimated
read_extracted

# Nets left near their limit
# A net that the repair left as it was, with slew within 10% or capacitance
# within the repair's margin of its limit on the extraction, gets a buffer
# beside its driver (flow/eco_lib.tcl says why repair_design leaves such nets).
# The mode pins' case analysis is lifted, so that every net is seen.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set near [nets_near_limit $start_pins 0.1 [expr {$max_cap_margin / 100.0}]]
puts "flight: [buffer_at_driver $near flight_slew] nets buffered at their driver"
read_sdc constraints/flight/fncc_func.sdc

macro_diodes flight

# Legalize
# Every cell that the repair left as it was is locked, so only new and
# resized cells move. The lock stays on through antenna repair, whose diodes
# are legalized with the rest of the rows.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
            && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose

# reroute only what changed
set rerouted {}
set final_pins [pin_places]
dict for {name pins} $final_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "flight: [llength $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $out/reports/flight_congestion.rpt

filler_placement $fillers
global_connect
check_placement -verbose

# Detailed route
# The router can stop with DRT-1231 on a pin of an untouched cell whose
# access points the new cells took. The nets of such pins lose their wires
# and the route is run again. After three tries every signal wire goes, and
# the global routes are kept.
source flow/droute.tcl
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_detail flight} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt > 4} {
        error $message
    }
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne ""} {
            lappend blocked [sta::sta_to_db_net $net]
        }
    }
    if {$attempt <= 3 && [llength $blocked]} {
        foreach net $blocked {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "flight: route again without the wires of [$net getName]"
        }
    } else {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "flight: route again without any signal wire"
    }
}
unset log

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach object $held {
    $object setDoNotTouch 0
}

check_placement
write_db $out/final.odb
write_def $out/final.def
set filler_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [$master getName] ni $filler_masters} {
        lappend filler_masters [$master getName]
    }
}
write_verilog -remove_cells $filler_masters $out/final.v

# ECO size
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] start_master location orient
    if {$start_master ne [$master getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
puts "flight: cells added $added, resized $resized, moved $moved of [dict size $start]"

# hold buffers, counted as scripts/hold_share.tcl does
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "flight: %d hold buffers, %.1f of %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
    $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# gds, streamed as in the finish stage
stream_gds $out/final.def $out/final.gds

# extracted timing by mode
# Each mode is timed in a session of its own, because a later read_sdc keeps
# the exceptions of the earlier one.
extract_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach mode {func shift mbist} {
    set session [list {source flow/config.tcl} \
        {set_thread_count 4} \
        {define_corners slow fast} \
        {foreach lib $slow_libs { read_liberty -corner slow $lib }} \
        {foreach lib $fast_libs { read_liberty -corner fast $lib }} \
        [list read_db $out/final.odb] \
        {source flow/wire.tcl} \
        [list read_spef -corner slow $out/final_slow.spef] \
        [list read_spef -corner fast $out/final_fast.spef] \
        {set ::clock_tree_built 1} \
        [list read_sdc constraints/flight/fncc_$mode.sdc] \
        [list proc ns {seconds} [info body ns]] \
        [list proc report_slack {stage} [info body report_slack]] \
        [list report_slack "flight $mode"] \
        "puts \"flight $mode: \[sta::max_slew_violation_count\] slew and\
            \[sta::max_capacitance_violation_count\] capacitance violations\""]
    set result [exec openroad -no_init -exit << [join $session \n] 2>@1]
    foreach line [split $result \n] {
        if {[string match "flight $mode*" $line] || [string match {*ERROR*} $line]} {
            puts $line
        }
    }
}
