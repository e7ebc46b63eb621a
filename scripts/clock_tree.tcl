source flow/config.tcl
set_thread_count 2

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL input: no database given in CHECK_DB"
    puts "clock_tree: FAIL"
    exit 1
}
set database $::env(CHECK_DB)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]

set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]
if {$tree_buffers == 0} {
    puts "FAIL $database has no clock tree"
    puts "clock_tree: FAIL"
    exit 1
}

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source flow/wire.tcl
if {$routed} {
    # by the database's folder, since the base and the flight are both final
    if {[info exists ::env(OWNCHECK_OUT)] && $::env(OWNCHECK_OUT) ne ""} {
        set folder $::env(OWNCHECK_OUT)
    } else {
        set folder build/owncheck/[file tail [file dirname [file normalize $database]]]
    }
    file mkdir $folder
    set spef $folder/[file rootname [file tail $database]]

    # Extraction with the kit's nominal rules, scaled 12% up and down for the
    # two corners as the route stage does. Each adjust_rc scales the
    # extracted values, not the previous adjustment.
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef ${spef}_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef ${spef}_fast.spef
    read_spef -corner slow ${spef}_slow.spef
    read_spef -corner fast ${spef}_fast.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/fncc_func.sdc
set_propagated_clock [all_clocks]

# The rising-edge arrival is taken midway between its early and late values,
# which removes the 5% derates of the SDC.
proc latency {clock pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set failures 0
proc summary {clock corner kind pins} {
    global failures
    set values {}
    set missing 0
    foreach pin $pins {
        set value [latency $clock $pin $corner]
        if {$value eq ""} {
            incr missing
        } else {
            lappend values $value
        }
    }
    if {[llength $pins] == 0 || $missing} {
        puts [format "%-9s %-5s %-10s %5d  FAIL: %d pins without a clock arrival" $clock $corner $kind \
            [llength $pins] $missing]
        incr failures
        return
    }
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-5s %-10s %5d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $pins] \
        $low $high $mean [expr {$high - $low}]]
}

proc register_pins {args} {
    set pins {}
    foreach pin [all_registers {*}$args -clock_pins] {
        if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# A clock pin's net is driven by a tie-low cell.
proc tied_low {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}

puts "$database, $parasitics, mode func"
puts [format "%-9s %-5s %-10s %5s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "name == A_CLK"]
set clocks_of [dict create]
foreach clock {clk_core clk_ctrl} {
    set pins [register_pins -clock $clock]
    foreach pin $pins {
        dict incr clocks_of [get_full_name $pin]
    }
    foreach corner {slow fast} {
        summary $clock $corner registers $pins
        if {$clock eq "clk_core"} {
            summary $clock $corner sram $sram_pins
        }
    }
}

# Every register is clocked by one clock, but for the spare flip-flops that
# no ECO has taken: they are off the tree by design, with the clock pin tied
# low (specification, Spare cells). A spare that an ECO joined to a leaf net
# is counted with its clock above.
set stray {}
set spares_held 0
foreach pin [register_pins] {
    set name [get_full_name $pin]
    set count [expr {[dict exists $clocks_of $name] ? [dict get $clocks_of $name] : 0}]
    if {$count == 1} {
        continue
    }
    if {$count == 0 && [string match spare_* [get_full_name [get_cells -of_objects $pin]]] && [tied_low $pin]} {
        incr spares_held
        continue
    }
    lappend stray "$name ([expr {$count ? "both clocks" : "no clock"}])"
}
puts "$spares_held spare flip-flops are off the tree with the clock pin tied low"
if {[llength $stray]} {
    puts "FAIL [llength $stray] registers are clocked by neither clock or by both: [join [lrange $stray 0 4] {, }]"
    incr failures
}
puts "latency and skew in ns, rising edge, midway between early and late arrival"

if {$failures} {
    puts "clock_tree: FAIL"
    exit 1
}
puts "clock_tree: PASS"
