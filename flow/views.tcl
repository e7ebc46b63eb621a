source flow/config.tcl
set out $::env(FLOW_OUT)
set corner $::env(CORNER)
set views $out/views
file mkdir $views
set_thread_count 4

# The hand-off reads another database folder and constraint set. The flow's
# own views take the routed database and the constraints of the base.
set database $out
if {[info exists ::env(FLOW_DB)]} {
    set database $::env(FLOW_DB)
}
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)]} {
    set constraints $::env(FLOW_CONSTRAINTS)
}

switch $corner {
    slow {
        set libs $slow_libs
        set scale 1.12
    }
    typ {
        set libs [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs]
        set scale 1.0
    }
    fast {
        set libs $fast_libs
        set scale 0.88
    }
    default {
        error "CORNER must be slow, typ or fast, not '$corner'"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% up and down, as sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
}
write_spef $views/fncc_$corner.spef
read_spef $views/fncc_$corner.spef

# timing model, one corner a session
# The model is written without driving cells. It would otherwise count the
# outside driver into every arc, and the chip times its own driver.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $constraints/fncc_func.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name fncc_$corner -cell_name fncc $views/fncc_$corner.lib

# constraints, one session a mode
# A later read_sdc keeps the exceptions of the earlier one, so each mode is
# written from a session of its own on this corner's parasitics. write_sdc
# resolves the sign-off helper's budgets to plain delays against the reference
# registers that it picked, so the files read without it. They keep the
# driving cells.
# The helper picks the register nearest the mean arrival at the session's
# corner, which is another register at each corner, so every corner gets its
# own file.
foreach mode {func shift mbist} {
    set session [list {set_thread_count 4}]
    foreach lib $libs {
        lappend session [list read_liberty $lib]
    }
    lappend session [list read_db $database/final.odb] [list read_spef $views/fncc_$corner.spef] \
        {set ::clock_tree_built 1} [list read_sdc $constraints/fncc_$mode.sdc] \
        {report_worst_slack -max} {report_worst_slack -min} \
        [list write_sdc -no_timestamp $views/fncc_${mode}_$corner.sdc]
    set handle [file tempfile script]
    puts $handle [join $session \n]
    close $handle
    puts "constraints for $mode at $corner"
    exec openroad -no_init -exit $script >@ stdout 2>@ stderr
    file delete $script
}
if {$corner ne "typ"} {
    exit
}

file copy -force $database/final.v $views/fncc.v

# supply pins on TopMetal1
# The grid leaves Metal1 rail ends and Metal5 strap ends on the die edge as
# supply pin shapes. The chip connects on TopMetal1 only, so the abstract
# keeps just those. The database is not written back.
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    if {[llength $shapes] == 0} {
        error "$name has no pin shape on TopMetal1"
    }
    set pin [odb::dbBPin_create $term]
    foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
}

# abstract of the L
# The tool covers the bounding box on every layer. Its obstructions are
# replaced by the two rectangles of the L on the block's own layers, and an
# OVERLAP polygon gives the outline, so the notch stays free for its
# neighbour and TopMetal2 stays free for the chip.
write_abstract_lef $views/fncc_box.lef
set handle [open $views/fncc_box.lef]
set text [read $handle]
close $handle
file delete $views/fncc_box.lef

set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    set point [list [$point getX] [$point getY]]
    if {$point ni $points} {
        lappend points $point
    }
}
set die [$block getDieArea]
set inner ""
foreach point $points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set inner $point
    }
}
if {[llength $points] != 6 || $inner eq ""} {
    error "die outline is not an L: $points"
}
lassign $inner inner_x inner_y
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
set south [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um $inner_y]]
set north [list [um [$die xMin]] [um $inner_y] [um $inner_x] [um [$die yMax]]]

set obstruction "  OBS\n    LAYER OVERLAP ;\n      POLYGON"
foreach point $points {
    lassign $point x y
    append obstruction " [um $x] [um $y]"
}
append obstruction " ;\n"
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    append obstruction "    LAYER $layer ;\n      RECT $south ;\n      RECT $north ;\n"
}
append obstruction "  END\nEND fncc"
set start [string first "\n  OBS\n" $text]
set end [string first "END fncc" $text]
if {$start < 0 || $end < 0} {
    error "abstract has no obstruction section"
}
set text "[string range $text 0 $start][string trimleft $obstruction \n][string range $text [expr {$end + 8}] end]"
set handle [open $views/fncc.lef w]
puts -nonewline $handle $text
close $handle
