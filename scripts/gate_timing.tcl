source flow/config.tcl
set_thread_count 2

proc fail {message} {
    puts "FAIL $message"
    puts "gate_timing: FAIL"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database given in CHECK_DB"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/fncc_func.sdc"}]

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source flow/wire.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# enable setup at every clock gate
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
    fail "no clock gate in $::env(CHECK_DB)"
}
set rows {}
foreach gate $gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set slack [get_property $enable slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        fail "[get_full_name $gate] has no timed enable"
    }
    lappend rows [list $slack [get_property $clock arrival_max_rise] [get_full_name $gate]]
}
set rows [lsort -real -index 0 $rows]
puts "[llength $rows] clock gates, the five worst enable setup slacks at the slow corner"
foreach row [lrange $rows 0 4] {
    puts [format "  %7.3f ns, clock at the gate %.3f ns, %s" {*}$row]
}

# registers next to a port, through port buffers
proc port_registers {net direction depth} {
    global port_regs
    if {$depth > 4} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set buffer [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [$master getName]]
        if {$direction eq "in" && [$iterm isInputSignal]} {
            if {$buffer} {
                port_registers [[$inst findITerm X] getNet] in [expr {$depth + 1}]
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_regs [$inst getName] 1
            }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            if {$buffer} {
                port_registers [[$inst findITerm A] getNet] out [expr {$depth + 1}]
            } elseif {[$master isSequential]} {
                dict set port_regs [$inst getName] 1
            }
        }
    }
}
set port_regs {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(clk_|rst_|scan_|test_mode)} $name] || [$term getNet] eq "NULL"} {
        continue
    }
    port_registers [$term getNet] [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}] 0
}

# latency of the port registers against their clock's mean
set problems 0
foreach clock {clk_core clk_ctrl} {
    set arrivals {}
    foreach register [dict keys $port_regs] {
        set pin [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == CLK"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "$register/CLK has [llength $clocks] clocks"
        }
        if {[get_full_name [lindex $clocks 0]] eq $clock} {
            lappend arrivals [list [get_property $pin arrival_max_rise] $register]
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no port register on $clock"
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + [lindex $arrival 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_name
    lassign [lindex $arrivals end] late late_name
    puts [format "%s: %d port registers, mean %.3f ns, earliest %.3f ns (%s), latest %.3f ns (%s)" \
        $clock [llength $arrivals] $mean $early $early_name $late $late_name]
}

if {[lindex $rows 0 0] < 0} {
    fail [format "enable setup slack %.3f ns at %s" [lindex $rows 0 0] [lindex $rows 0 2]]
}
puts "gate_timing: PASS"
