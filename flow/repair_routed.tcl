set out $::env(FLOW_OUT)
set_thread_count 12

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/$from.odb
set ::clock_tree_built 1
source flow/repair_setup.tcl
source flow/droute.tcl
set_propagated_clock [all_clocks]

proc read_extracted {} {
    global out from
    read_spef -corner slow $out/${from}_slow.spef
    read_spef -corner fast $out/${from}_fast.spef
}
read_extracted
report_slack "$stage before"

source flow/eco_lib.tcl
source flow/diodes.tcl

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [pin_places]
global_route -start_incremental

# slew and capacitance on the placement estimate
# Nets that repair creates have no extracted values, and the timer saw a
# buf_1 fanout tree across the L with no wire at all. The placement estimate
# read the same slew as extraction on the worst SRAM test pin, so every net
# is estimated for this step and the extraction is read again after it.
# The mode pins are constant in every mode, so their nets are repaired with
# the case analysis lifted.
proc repair_electrical {estimate} {
    global max_slew_ns max_cap_margin
    if {$estimate} {
        estimate_parasitics -placement
    }
    unset_case_analysis [get_ports {scan_en test_mode bist_en}]
    set_max_transition $max_slew_ns [current_design]
    repair_design -cap_margin $max_cap_margin -slew_margin 10
    uplevel #0 {read_sdc constraints/fncc_func.sdc}
    set_max_transition $max_slew_ns [current_design]
    repair_design -cap_margin $max_cap_margin -slew_margin 10
}
repair_electrical 1

# setup and hold on the extracted parasitics
# New nets keep their placement estimate under the extraction. The mode pins
# are freed before each mode, whose own case analysis then holds.
read_extracted
foreach mode {func mbist} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    read_sdc constraints/fncc_$mode.sdc
    set_max_transition $max_slew_ns [current_design]
    # Removing a buffer merges two routed nets, and the incremental global
    # router stopped (GRT-0703) where their routes did not meet at the
    # buffer's pin. The first release's repair removed none.
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin
}
read_sdc constraints/fncc_shift.sdc
repair_timing -hold -hold_margin $hold_margin

# the nets that timing repair added
repair_electrical 1
read_extracted

# routed wires longer than their estimate
# Such a net passes the estimate's repair: the energy SRAM's A_DIN[16] read
# 0.504 ns on the estimate and 0.609 ns extracted, against its 0.595 ns.
# Slew is repaired once more on the extraction, under which the new nets
# keep their estimate.
repair_electrical 0

# Nets that the repairs left near a limit
# A net whose pins are as they were at the extraction, and whose slew is
# within 10% or whose capacitance is within the repair's margin of its limit,
# gets a buffer beside its driver (flow/eco_lib.tcl says why repair_design
# leaves such nets). The mode pins' case analysis is lifted, so that every
# net is seen.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
set_max_transition $max_slew_ns [current_design]
set near [nets_near_limit $before 0.1 [expr {$max_cap_margin / 100.0}]]
puts "$stage: [buffer_at_driver $near $stage] nets buffered at their driver"
read_sdc constraints/fncc_func.sdc
report_slack "$stage repaired"

# a repair that split an SRAM net leaves its diode on the far side
macro_diodes $stage

# Only new and resized cells move
# Cells that kept their place and size are locked while the new ones are
# legalized, so that the wires of every other net stay valid.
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

set after [pin_places]
set changed {}
dict for {name pins} $after {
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
puts [format "%s: %d cells added, %d nets changed" $stage \
    [expr {[llength [$block getInsts]] - [dict size $masters]}] [llength $changed]]
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

filler_placement $fillers
global_connect
check_placement -verbose

# detailed route of the changed nets
# Pins of untouched cells beside new ones can be left without an access
# point (DRT-1231). The router then gets every signal wire removed, with the
# global routes kept, and routes the block again.
if {[catch {route_detail $stage} message]} {
    puts "$stage: incremental route stopped ($message), routing every net again"
    remove_fillers
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    filler_placement $fillers
    global_connect
    route_detail $stage
}
write_db $out/$stage.odb

extract_corners $stage
report_routed $stage $out/$stage.odb
