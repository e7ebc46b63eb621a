source flow/config.tcl
set_thread_count 2

proc fail {message} {
    puts "FAIL $message"
    puts "clock_latency: FAIL"
    exit 1
}

source scripts/load_extracted.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/fncc_func.sdc
set_propagated_clock [all_clocks]

# outline
# The notch is the northeast quarter of the die box.
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

proc quarter {x y} {
    global notch_x notch_y
    return [expr {$y < $notch_y ? "S" : "N"}][expr {$x < $notch_x ? "W" : "E"}]
}

proc notch_distance {x y} {
    global notch_x notch_y
    return [expr {max(0.0, $notch_x - $x) + max(0.0, $notch_y - $y)}]
}

proc center {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# The decoder is made once and reused, because deleting it after a net
# crashed the tool with a double free.
set decoder [odb::dbWireDecoder]
proc routed_length {net} {
    global dbu decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -1
    }
    $decoder begin $wire
    set total 0
    set previous {}
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $previous]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {$total / double($dbu)}]
}

# the SRAM tap buffers are the cells whose output drives an SRAM clock pin
proc drives_sram {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [string match *CLK [[$load getMTerm] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc overlapped_sram {box} {
    global srams
    foreach sram $srams {
        set sram_box [$sram getBBox]
        if {[$box xMin] < [$sram_box xMax] && [$box xMax] > [$sram_box xMin]
                && [$box yMin] < [$sram_box yMax] && [$box yMax] > [$sram_box yMin]} {
            return [$sram getName]
        }
    }
    return ""
}

# clock nets, traced from the sinks up to the port
# A net is a long branch when its routed wire exceeds six times the
# tree's 100 um buffer distance. The trunks and ordinary branches of this
# tree stay below about 540 um, and the port net is shared by all sinks.
set long_branch_um 600
proc trace {net} {
    global parent driver cell input_arrival routed hpwl causes loads long_branch_um dbu notch_x notch_y crossed place
    set name [$net getName]
    if {[info exists parent($name)]} {
        return
    }
    set output [$net getFirstOutput]
    set box [$net getTermBBox]
    set hpwl($name) [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set routed($name) [routed_length $net]
    if {$routed($name) < 0} {
        fail "clock net $name has no routed wire"
    }
    set loads($name) {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads($name) [$iterm getInst]
        }
    }
    set crossed($name) [overlapped_sram $box]
    if {$output eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
            fail "clock net $name has neither a driver nor a port"
        }
        set port [lindex [$net getBTerms] 0]
        set parent($name) ""
        set driver($name) "port [$port getName]"
        set place($name) [list [expr {[[$port getBBox] xMin] / double($dbu)}] [expr {[[$port getBBox] yMin] / double($dbu)}]]
        set cell($name) port
        set causes($name) {}
        return
    }
    set inst [$output getInst]
    set input NULL
    foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
            break
        }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "the clock path stops at [$inst getName] ([[$inst getMaster] getName])"
    }
    set driver($name) [$inst getName]
    set cell($name) [[$inst getMaster] getName]
    set place($name) [center $output]
    set input_arrival($name) [pin_arrival $input]
    set causes($name) {}
    foreach load $loads($name) {
        if {[drives_sram $load]} {
            lappend causes($name) sram_tap
            break
        }
    }
    if {$routed($name) > $long_branch_um} {
        lappend causes($name) long_branch
    }
    if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
        lappend causes($name) notch
    }
    set parent($name) [[$input getNet] getName]
    trace [$input getNet]
}

proc chain {name} {
    global parent chains
    if {![info exists chains($name)]} {
        if {$parent($name) eq ""} {
            set chains($name) [list $name]
        } else {
            set chains($name) [concat [chain $parent($name)] [list $name]]
        }
    }
    return $chains($name)
}

# registers on clk_core
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {[$iterm getNet] eq "NULL"} {
        fail "[get_full_name $pin] is not connected"
    }
    lassign [center $iterm] x y
    set name [[$iterm getInst] getName]
    set latency($name) [pin_arrival $iterm]
    set net_of($name) [[$iterm getNet] getName]
    set location($name) [list $x $y]
    trace [$iterm getNet]
    lappend registers $name
}
if {[llength $registers] == 0} {
    fail "no register on clk_core in $::env(CHECK_DB)"
}
foreach sram $srams {
    set clock_pin [$sram findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        fail "[$sram getName] has no clock net on A_CLK"
    }
    trace [$clock_pin getNet]
}

# SPEF coverage of the traced clock nets
proc spef_nets {file} {
    set channel [open $file]
    set map {}
    set nets {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line -> net]} {
            if {[dict exists $map $net]} {
                set net [dict get $map $net]
            }
            dict set nets [string map {\\ ""} $net] 1
        } elseif {[dict size $nets] == 0 && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set map $index $name
        }
    }
    close $channel
    return $nets
}

foreach corner {slow fast} {
    set spef $::env(CHECK_SPEF_[string toupper $corner])
    set extracted [spef_nets $spef]
    set bare {}
    foreach net [array names parent] {
        if {![dict exists $extracted [string map {\\ ""} $net]]} {
            lappend bare $net
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] clock nets have no D_NET in $spef, [lindex $bare 0] among them"
    }
}

set registers [lsort -command {apply {{a b} {
    global latency
    expr {$latency($a) < $latency($b) ? -1 : $latency($a) > $latency($b) ? 1 : 0}
}}} $registers]
set earliest [lindex $registers 0]
set latest [lindex $registers end]

# The arrival property is the worst over both corners, which must be the
# slow corner's late arrival. It is checked on the latest register.
sta::redirect_string_begin
report_arrival -scene slow -digits 4 [get_pins "$latest/CLK"]
set text [sta::redirect_string_end]
if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "report_arrival gave no rising clk_core arrival at $latest/CLK"
}
if {abs($late - $latency($latest)) > 0.001} {
    fail [format "slow late arrival %.4f ns differs from the property %.4f ns at %s" $late $latency($latest) $latest]
}

# stages
# A stage is a tree cell with its output net, timed from its input to the
# next pin on the register's path. Each stage's excess over the median of
# its cell type is charged to a cause found on its own net, or else on the
# net before it, because a slow input slew slows the next stage as well.
proc stage_delay {nets index register} {
    global input_arrival latency
    set net [lindex $nets $index]
    if {$index + 1 < [llength $nets]} {
        return [expr {$input_arrival([lindex $nets [expr {$index + 1}]]) - $input_arrival($net)}]
    }
    return [expr {$latency($register) - $input_arrival($net)}]
}

set stage_delays {}
set leaf_delays {}
foreach register $registers {
    set nets [lrange [chain $net_of($register)] 1 end]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set delay [stage_delay $nets $index $register]
        if {$index + 1 < [llength $nets]} {
            dict set stage_delays "$driver($net) $driver([lindex $nets [expr {$index + 1}]])" [list $cell($net) $delay]
        } else {
            dict set stage_delays "$driver($net) $register" [list $cell($net) $delay]
            lappend leaf_delays $delay
        }
        if {[string match *slgcp* $cell($net)]} {
            set gate_delay([lindex [split $driver($net) .] 0]) $delay
        }
    }
}
set by_cell {}
dict for {key value} $stage_delays {
    dict lappend by_cell [lindex $value 0] [lindex $value 1]
}
dict for {type delays} $by_cell {
    set reference($type) [median $delays]
}
set leaf_delay [median $leaf_delays]

set cause_names {sram_tap long_branch notch}
foreach register $registers {
    set nets [lrange [chain $net_of($register)] 1 end]
    set gates 0
    set subtree ungated
    set wire 0.0
    foreach net [chain $net_of($register)] {
        set wire [expr {$wire + $routed($net)}]
    }
    foreach cause [concat $cause_names other] {
        set excess($register,$cause) 0.0
    }
    set previous {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[string match *slgcp* $cell($net)]} {
            incr gates
            set subtree [lindex [split $driver($net) .] 0]
        }
        set charged other
        foreach found [list $causes($net) $previous] {
            foreach cause $cause_names {
                if {$charged eq "other" && $cause in $found} {
                    set charged $cause
                }
            }
        }
        set excess($register,$charged) [expr {$excess($register,$charged) \
            + [stage_delay $nets $index $register] - $reference($cell($net))}]
        set previous $causes($net)
    }
    set stages($register) [llength $nets]
    set gate_count($register) $gates
    set subtree_of($register) $subtree
    set path_wire($register) $wire
    set leaf_of($register) $driver([lindex $nets end])
}
set subtrees [lsort -unique [lmap register $registers {set subtree_of($register)}]]

puts "$::env(CHECK_DB), extracted parasitics, mode func"
puts [format "clk_core: %d registers, latency %.3f to %.3f ns (slow corner, late arrival, 5%% derate)" \
    [llength $registers] $latency($earliest) $latency($latest)]
puts ""

# histogram
puts "latency histogram, slow corner"
puts [format "%-12s %6s%s" "bin (ns)" all [join [lmap subtree $subtrees {format " %*s" [expr {max(9, [string length $subtree])}] $subtree}] ""]]
set bin_low [expr {floor($latency($earliest) * 10) / 10.0}]
for {set bin $bin_low} {$bin < $latency($latest)} {set bin [expr {$bin + 0.1}]} {
    set total 0
    set line ""
    foreach subtree $subtrees {
        set count 0
        foreach register $registers {
            if {$subtree_of($register) eq $subtree && $latency($register) >= $bin
                    && $latency($register) < $bin + 0.1} {
                incr count
            }
        }
        incr total $count
        append line [format " %*d" [expr {max(9, [string length $subtree])}] $count]
    }
    puts [format "%.1f to %.1f   %6d%s" $bin [expr {$bin + 0.1}] $total $line]
}
puts ""

# subtrees
puts "subtrees: stages from the port (count:registers), latency and gate stage in ns"
puts [format "%-10s %5s %-22s %6s %6s %6s %6s" subtree regs stages min median max gate]
foreach subtree $subtrees {
    set values {}
    set stage_counts {}
    foreach register $registers {
        if {$subtree_of($register) eq $subtree} {
            lappend values $latency($register)
            dict incr stage_counts $stages($register)
        }
    }
    set values [lsort -real $values]
    set counts [join [lmap {count number} [lsort -stride 2 -integer $stage_counts] {format %d:%d $count $number}]]
    set modal_stages($subtree) [lindex [lsort -stride 2 -index 1 -integer -decreasing $stage_counts] 0]
    puts [format "%-10s %5d %-22s %6.3f %6.3f %6.3f %6s" $subtree [llength $values] $counts [lindex $values 0] \
        [median $values] [lindex $values end] \
        [expr {[info exists gate_delay($subtree)] ? [format %.3f $gate_delay($subtree)] : "-"}]]
}
puts [format "median stage: %s, leaf stage %.3f ns" \
    [join [lmap type [lsort [array names reference]] {format "%s %.3f" $type $reference($type)}] ", "] $leaf_delay]
puts ""

# earliest and latest registers by leaf driver
proc path_causes {register} {
    global net_of causes routed
    set found {}
    foreach net [chain $net_of($register)] {
        if {[llength $causes($net)]} {
            lappend found [format "%s %s %.0f" [join $causes($net) ,] $net $routed($net)]
        }
    }
    return $found
}

set end_count 20
puts "earliest and latest $end_count registers by leaf driver"
puts "(wire: routed clock wire from the port, notch: distance to the notch, both um)"
puts [format "%-5s %-36s %4s %-13s %4s %5s %6s %6s %6s %-2s %6s  %s" end leaf regs "latency (ns)" bufs gates \
    wire x y q notch "causes on the path (net, routed um)"]
foreach {label group} [list early [lrange $registers 0 [expr {$end_count - 1}]] late [lrange $registers end-[expr {$end_count - 1}] end]] {
    set leaves {}
    foreach register $group {
        dict lappend leaves $leaf_of($register) $register
    }
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        set notch Inf
        foreach register $members {
            lassign $location($register) register_x register_y
            set x [expr {$x + $register_x / [llength $members]}]
            set y [expr {$y + $register_y / [llength $members]}]
            set notch [expr {min($notch, [notch_distance $register_x $register_y])}]
        }
        set first [lindex $members 0]
        set range [format "%.3f-%.3f" $latency($first) $latency([lindex $members end])]
        puts [format "%-5s %-36s %4d %-13s %4d %5d %6.0f %6.0f %6.0f %-2s %6.0f  %s" $label $leaf [llength $members] \
            $range [expr {$stages($first) - $gate_count($first)}] $gate_count($first) $path_wire($first) $x $y \
            [quarter $x $y] $notch [join [path_causes $first] "; "]]
    }
}
puts ""

foreach register [list $earliest $latest] {
    puts [format "clock path of %s (%.3f ns, %s)" $register $latency($register) \
        [quarter {*}$location($register)]]
    puts [format "  %-40s %-15s %7s %6s %7s %7s %6s  %s" cell type input stage excess routed hpwl causes]
    set nets [lrange [chain $net_of($register)] 1 end]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set delay [stage_delay $nets $index $register]
        puts [format "  %-40s %-15s %7.3f %6.3f %+7.3f %7.0f %6.0f  %s" $driver($net) $cell($net) $input_arrival($net) \
            $delay [expr {$delay - $reference($cell($net))}] $routed($net) $hpwl($net) [join $causes($net) " "]]
    }
}
puts ""

# long branches
set below {}
foreach register $registers {
    foreach net [chain $net_of($register)] {
        dict lappend below $net $latency($register)
    }
}
puts "long branches (routed over $long_branch_um um) and SRAM-tap nets of the register tree"
puts [format "%-36s %-20s %12s %6s %6s %5s %5s %6s  %s" net cause driver routed hpwl loads regs max "SRAM under the pin box"]
foreach net [lsort [array names causes]] {
    if {[llength $causes($net)] == 0} {
        continue
    }
    set values [expr {[dict exists $below $net] ? [dict get $below $net] : {}}]
    puts [format "%-36s %-20s %12s %6.0f %6.0f %5d %5d %6s  %s" $net [join $causes($net) ,] \
        [format "%.0f,%.0f" {*}$place($net)] $routed($net) $hpwl($net) [llength $loads($net)] [llength $values] \
        [expr {[llength $values] ? [format %.3f [tcl::mathfunc::max {*}$values]] : "-"}] $crossed($net)]
}
puts ""

# SRAM branches
# These are the SRAM clock pins, hung on the tree after it was built, each
# through its own buffer and ahead of its read registers on purpose.
puts "SRAM branches: A_CLK against the mean of the read registers, slow corner, ns"
puts [format "%-26s %6s %5s %6s %6s  %-28s %6s %6s %6s" sram A_CLK reads read lead "tapped net" routed hpwl reach]
foreach sram $srams {
    set clock_pin [$sram findITerm A_CLK]
    set branch [[$clock_pin getNet] getName]
    set tapped $parent($branch)
    set reads {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set name [[$load getInst] getName]
            if {[$load isInputSignal] && [info exists latency($name)]} {
                lappend reads $latency($name)
            }
        }
    }
    set clock [pin_arrival $clock_pin]
    set read_mean [expr {[llength $reads] ? [tcl::mathop::+ {*}$reads] / [llength $reads] : 0.0}]
    lassign $place($tapped) tap_x tap_y
    lassign $place($branch) buffer_x buffer_y
    puts [format "%-26s %6.3f %5d %6.3f %6.3f  %-28s %6.0f %6.0f %6.0f" [$sram getName] $clock [llength $reads] \
        $read_mean [expr {$read_mean - $clock}] $tapped $routed($tapped) $hpwl($tapped) \
        [expr {abs($buffer_x - $tap_x) + abs($buffer_y - $tap_y)}]]
}
puts "reach: distance from the tapped net's driver to the SRAM's tap buffer, um"
puts ""

# spread by cause
# Each line takes one cause out of every register's latency and reads the
# range that is left. Short paths are lengthened by the median leaf stage,
# and the gated subtrees are moved by the offset of their median from the
# ungated tree's, both taken over registers that no cause touches.
proc clean {register} {
    global excess cause_names stages modal_stages subtree_of
    if {$stages($register) != $modal_stages($subtree_of($register))} {
        return 0
    }
    foreach cause $cause_names {
        if {abs($excess($register,$cause)) > 0.005} {
            return 0
        }
    }
    return 1
}
# A gate subtree of a few registers can have none free of a cause. Its
# offset is then taken over all its registers, and the line says so.
foreach subtree $subtrees {
    set clean_latencies [lmap register $registers {
        expr {$subtree_of($register) eq $subtree && [clean $register] ? $latency($register) : [continue]}
    }]
    if {[llength $clean_latencies] == 0 && $subtree ne "ungated"} {
        set clean_latencies [lmap register $registers {
            expr {$subtree_of($register) eq $subtree ? $latency($register) : [continue]}
        }]
        puts "subtree $subtree: no register free of a cause, offset taken over all [llength $clean_latencies]"
    }
    if {[llength $clean_latencies]} {
        set clean_median($subtree) [median $clean_latencies]
    }
}
if {![info exists clean_median(ungated)]} {
    fail "no ungated register without a cause on its path"
}
foreach subtree $subtrees {
    set offset($subtree) [expr {$clean_median($subtree) - $clean_median(ungated)}]
}

proc corrected {register parts} {
    global latency excess stages modal_stages subtree_of offset leaf_delay
    set value $latency($register)
    foreach part $parts {
        switch $part {
            levels {
                set value [expr {$value + ($modal_stages($subtree_of($register)) - $stages($register)) * $leaf_delay}]
            }
            gates {
                set value [expr {$value - $offset($subtree_of($register))}]
            }
            default {
                set value [expr {$value - $excess($register,$part)}]
            }
        }
    }
    return $value
}

set base [expr {$latency($latest) - $latency($earliest)}]
puts "spread by cause, slow corner, ns"
puts [format "%-44s %-6s %5s %6s %6s %6s %9s" "taken out" source moved min max spread explained]
foreach {label source parts} {
    "as built" - {}
    "unequal levels (stage count of the subtree)" tree levels
    "gated subtrees offset from the ungated tree" tree gates
    "long branches (excess of their stages)" tree long_branch
    "notch crossings (excess of their stages)" tree notch
    "SRAM taps on tree nets (excess)" plan sram_tap
    "all of the above" both {levels gates long_branch notch sram_tap}
} {
    set values {}
    set count 0
    foreach register $registers {
        set value [corrected $register $parts]
        lappend values $value
        incr count [expr {abs($value - $latency($register)) > 0.005}]
    }
    set values [lsort -real $values]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "%-44s %-6s %5d %6.3f %6.3f %6.3f %9.3f" $label $source $count [lindex $values 0] \
        [lindex $values end] $spread [expr {$base - $spread}]]
}
set near_notch_um 100
set near {}
foreach register $registers {
    if {[notch_distance {*}$location($register)] < $near_notch_um} {
        lappend near $latency($register)
    }
}
if {[llength $near]} {
    set near [lsort -real $near]
    puts [format "registers within %d um of the notch: %d, latency %.3f to %.3f, median %.3f (all registers %.3f)" \
        $near_notch_um [llength $near] [lindex $near 0] [lindex $near end] [median $near] \
        [median [lmap register $registers {set latency($register)}]]]
}
puts [format "gated subtree offsets: %s" [join [lmap subtree $subtrees {format "%s %+.3f" $subtree $offset($subtree)}] ", "]]
puts ""

# worst paths
# Launch latency is read at the launching register's clock pin, late at
# the slow corner for setup and early at the fast corner for hold, and the
# capture latency is the one that the check used. Both carry the derates,
# and the CRPR credit is read from the check's own report.
proc sink_note {pin} {
    global latency subtree_of leaf_of location
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[info exists latency($name)]} {
        set causes [path_causes $name]
        return [format "%s, %s, %s%s" $subtree_of($name) $leaf_of($name) [quarter {*}$location($name)] \
            [expr {[llength $causes] ? ", [join [lsort -unique [split [join [lmap cause $causes {lindex $cause 0}] ,] ,]]]" : ""}]]
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# A path end is read out before any other timing query, which frees it.
proc report_end {label path_end kind scene} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [expr {[$path_end slack] * 1e9}]
    set capture [expr {[$path_end target_clk_delay] * 1e9}]

    sta::redirect_string_begin
    report_checks -path_delay $kind -scenes $scene -from $start -to $end -format full_clock -digits 4
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \(} $text -> reported]
            || abs($reported - $slack) > 0.001} {
        fail "report_checks on [get_full_name $start] -> [get_full_name $end] does not give the slack of the path"
    }
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr

    puts [format "%s: slack %.3f ns, %s -> %s" $label $slack [get_full_name $start] [get_full_name $end]]
    set property [expr {$kind eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set launch 0.0
    if {[string first / [get_full_name $start]] >= 0} {
        set launch_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
        set launch [get_property $launch_pin $property]
        puts [format "  launch  %.3f ns at %s (%s)" $launch [get_full_name $launch_pin] [sink_note $launch_pin]]
    } else {
        puts "  launch  from the input port, no clock tree"
    }
    set capture_note ""
    if {[string first / [get_full_name $end]] >= 0} {
        set capture_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
        set capture_note " at [get_full_name $capture_pin] ([sink_note $capture_pin])"
    }
    puts [format "  capture %.3f ns%s" $capture $capture_note]
    puts [format "  skew %+.3f ns (capture - launch), CRPR %+.3f ns, skew seen by the check %+.3f ns" \
        [expr {$capture - $launch}] $crpr [expr {$capture - $launch + $crpr}]]
    return "[get_full_name $start] [get_full_name $end]"
}

puts "worst paths, mode func"
foreach {kind scene} {max slow min fast} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set worst [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} {
        fail "no $check path at the $scene corner"
    }
    set worst_ends [report_end "$check $scene, worst" $worst $kind $scene]
    set between [lindex [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack -group_path_count 1 \
        -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
    if {$between eq ""} {
        puts "$check $scene: no path between registers"
    } elseif {"[get_full_name [get_property $between startpoint]] [get_full_name [get_property $between endpoint]]"
            eq $worst_ends} {
        puts "$check $scene: the worst path is also the worst between registers"
    } else {
        report_end "$check $scene, worst between registers" $between $kind $scene
    }
}
puts ""
puts "clock_latency: done"
