read_sdc constraints/fncc_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/wire.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# buf_1 chains cost 0.3 to 0.4 ns a level, and post-route fanout trees of it
# broke the SRAM pins' slew limit
set_dont_use sg13g2_buf_1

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

# a gate's enable must settle before the clock reaches the gate, which is
# earlier than the clock at its registers
proc report_gates {stage} {
    set worst ""
    set count 0
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set slack [get_property [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] slack_max]
        set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list [get_full_name $gate] $slack $clock]
        }
        incr count
    }
    lassign $worst name slack clock
    puts [format "%s clock gates: %d, worst enable setup slack %.3f ns at %s, clock at the gate %.3f ns" \
        $stage $count $slack $name $clock]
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
            {source flow/wire.tcl} \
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
