source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count 6

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/detail.odb
source flow/repair_setup.tcl

# mode pins
# scan_en, test_mode and bist_en are constant in every mode, so no mode
# repairs their nets. They are buffered with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
estimate_parasitics -placement
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin
detailed_placement
read_sdc constraints/fncc_func.sdc

# sram clock pins off the register tree
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        foreach name {A_CLK A_BIST_CLK} {
            [$inst findITerm $name] disconnect
        }
    }
}

# register tree
# IHP cells allow a fanout of 8, clock buffers included, so leaves are
# clustered by 8 and the trunk is buffered every 100 um. Clock pins may see
# 150 ps at the typical corner, which is about 0.22 ns at the slow corner
# that the tree is built at. A leaf drives eight clock pins within 60 um, for
# which buf_4 is enough. The builder's own choice, buf_8, spent 13 mW of the
# workload's 78 mW in the leaf buffers of release 1.0.
# The builder's latency balancing is off. It put the clock gates on a tree of
# their own and padded every bank, and the free registers' root, up to the
# FFT engines' trees with 74 sg13g2_buf_16 (1.6 mW of 64 mW), and the free
# registers shared no tree with the banks but the clock port. The gates are
# moved up the register tree below instead.
set clock_slew_ns 0.22
set_max_transition $clock_slew_ns -clock_path [all_clocks]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 100 -repair_clock_nets -no_insertion_delay

# long branches
# The builder hung leaf buffers along the notch's west edge 1.2 mm from
# their branch buffer, and that wire broke the clock pins' slew limit once
# routed, though the estimate passed it. Any branch whose loads lie further
# than 400 um from its driver gets repeaters toward them, 400 um apart. At
# 250 um the repeaters put three test bus port registers 0.53 ns after the
# port registers' mean arrival.
set branch_reach [expr {round(400.0 * $dbu)}]
set repeater_count 0
proc far_loads {net} {
    global branch_reach
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [[$driver getInst] getLocation] x0 y0
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) > $branch_reach} {
            lappend far $iterm
        }
    }
    return $far
}
proc add_repeaters {pending} {
    global block dbu repeater_count branch_reach
    while {[llength $pending]} {
        set pending [lassign $pending net_name]
        set net [$block findNet $net_name]
        set far [far_loads $net]
        if {[llength $far] == 0} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] lx ly
            set x [expr {$x + $lx / double([llength $far])}]
            set y [expr {$y + $ly / double([llength $far])}]
        }
        set span [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$span > $branch_reach} {
            set step [expr {double($branch_reach) / $span}]
            set x [expr {$x0 + ($x - $x0) * $step}]
            set y [expr {$y0 + ($y - $y0) * $step}]
        }
        set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set repeater "clkbuf_reach_[incr repeater_count]"
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $repeater \
            -net_name "${repeater}_net"
        set new_net [[lindex $far 0] getNet]
        $new_net setSigType CLOCK
        lappend pending [$new_net getName]
    }
}
add_repeaters [lsearch -all -inline -glob [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" ? [$net getName] : ""}}] clknet_*]
puts "clock branch repeaters: $repeater_count"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gate taps
# The builder hangs each gate on a leaf of the register tree, so its bank
# sees the clock later than the free registers by the gate and its own tree,
# 1.4 ns for the FFT engines. Each gate is moved up the tree by that lead, the
# way the SRAM branches are, to the net whose estimate comes nearest, so that
# the bank meets the free registers' mean and shares the trunk down to the tap.
set buffer_delay 0.15
set clock_buffer [$db findMaster sg13g2_buf_4]
proc arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_sinks {net} {
    set registers {}
    set gates {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend gates $inst
            } elseif {$output ne "NULL" && [$output getNet] ne "NULL"
                && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend pending [$output getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $gates]
}
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / max(1, [llength $iterms])}]
}

set gate_branches {}
foreach clock {clk_core clk_ctrl} {
    lassign [clock_sinks [[$block findBTerm $clock] getNet]] free gates
    set free_arrival [mean_arrival $free]
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set lead [expr {[mean_arrival [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]] - $free_arrival}]
        if {$lead < $buffer_delay} {
            continue
        }
        set target [expr {[arrival $clock_pin] - $lead}]
        lassign [center $clock_pin] pin_x pin_y
        set leaf [$clock_pin getNet]
        set tap $leaf
        set best $leaf
        set best_error Inf
        while {1} {
            set driver [$tap getFirstOutput]
            set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
            if {$input eq "NULL"} {
                break
            }
            lassign [[$driver getInst] getLocation] dx dy
            set stages [expr {1 + int((abs($dx - $pin_x) + abs($dy - $pin_y)) / $branch_reach)}]
            set error [expr {abs([arrival $driver] + $stages * $buffer_delay - $target)}]
            if {$error < $best_error && [llength [$tap getITerms]] <= 8} {
                set best $tap
                set best_error $error
            }
            if {[[$input getNet] getFirstOutput] eq "NULL"} {
                break
            }
            set tap [$input getNet]
        }
        if {$best eq $leaf} {
            continue
        }
        set tap $best
        set buffer_name "clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
        set buffer [odb::dbInst_create $block $clock_buffer $buffer_name]
        set branch [odb::dbNet_create $block "${buffer_name}_net"]
        $branch setSigType CLOCK
        lassign [[[$tap getFirstOutput] getInst] getLocation] dx dy
        $buffer setLocation $dx [expr {$dy + round(4.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $tap
        [$buffer findITerm X] connect $branch
        $clock_pin disconnect
        $clock_pin connect $branch
        lappend gate_branches [$branch getName]
        puts [format "%s: lead %.3f ns, clock %.3f ns, tapped %s" [$gate getName] $lead $target [$tap getName]]
    }
}
estimate_parasitics -placement
add_repeaters $gate_branches
puts "clock branch repeaters with the gate branches: $repeater_count"
detailed_placement
estimate_parasitics -placement

# control clock lag
# The control clock's tree is too shallow for its gates to lead their banks
# by the 0.6 ns they need, so its free registers wait behind buffers instead.
lassign [clock_sinks [[$block findBTerm clk_ctrl] getNet]] free gates
set gated {}
foreach gate $gates {
    lappend gated {*}[lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0]
}
set lag [expr {[mean_arrival $gated] - [mean_arrival $free]}]
set stages [expr {int(round($lag / $buffer_delay))}]
set leaves [dict create]
foreach iterm $free {
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
set lag_count 0
foreach iterms [dict values $leaves] {
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign [center [lindex $iterms 0]] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [[lindex $iterms 0] getNet]
        set name "clkbuf_lag_[incr lag_count]"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name "${name}_net"
        [[lindex $iterms 0] getNet] setSigType CLOCK
    }
}
puts [format "clk_ctrl free registers: lag %.3f ns, %d buffers" $lag $lag_count]
detailed_placement
estimate_parasitics -placement

# sram clock branches
# Each SRAM is clocked ahead of its read registers, which buys the 6.4 ns
# read path that lead and takes the same off the 0.85 ns slow-corner hold of
# its inputs. The branch taps the tree where the clock is that much earlier.
# Its buffer stands beside the tapped net's driver, so that the run to the
# SRAM is the branch's own wire and not a load on a shared tree net, and each
# tapped net feeds one SRAM. With the tap buffer at the SRAM pin, three
# transpose SRAMs hung 1.8 mm of wire on one level-4 net, which put its 179
# registers 0.4 ns after the rest. The branch gets repeaters as the tree
# does, and each of its stages counts one buffer delay against the lead.
set sram_clock_lead 0.6

set tapped {}
set branches {}
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [$sram findITerm A_CLK]
    lassign [center $clock_pin] pin_x pin_y

    set read_clocks {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock ne "NULL"} {
                lappend read_clocks $clock
            }
        }
    }
    if {[llength $read_clocks] == 0} {
        error "$name: no read registers on A_DOUT"
    }

    set total 0.0
    set nearest ""
    set best_distance Inf
    foreach clock $read_clocks {
        set total [expr {$total + [arrival $clock]}]
        lassign [center $clock] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $clock
        }
    }
    set read_arrival [expr {$total / [llength $read_clocks]}]
    set target [expr {$read_arrival - $sram_clock_lead}]

    # walk up from the nearest read register until the clock is early enough
    set tap [$nearest getNet]
    while {1} {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set loads [expr {[llength [$tap getITerms]] - 1}]
        lassign [[$driver getInst] getLocation] dx dy
        set stages [expr {1 + int((abs($dx - $pin_x) + abs($dy - $pin_y)) / $branch_reach)}]
        if {[arrival $driver] + $stages * $buffer_delay <= $target && $loads < 8
            && [$tap getName] ni $tapped} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        set tap [$input getNet]
    }

    # a tap behind a register bank's clock gate would stop the SRAM's clock
    # whenever that bank holds
    set upstream $tap
    while {[set driver [$upstream getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
            error "$name: the clock branch taps [$tap getName], behind the clock gate [$cell getName]"
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        set upstream [$input getNet]
    }

    set buffer_name "clkbuf_sram_[string map {. _} $name]"
    set buffer [odb::dbInst_create $block $clock_buffer $buffer_name]
    set branch [odb::dbNet_create $block "${buffer_name}_net"]
    $branch setSigType CLOCK
    lassign [[[$tap getFirstOutput] getInst] getLocation] dx dy
    $buffer setLocation $dx [expr {$dy + round(4.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $branch
    lappend tapped [$tap getName]
    lappend branches [$branch getName]
    foreach pin {A_CLK A_BIST_CLK} {
        [$sram findITerm $pin] connect $branch
    }
    puts [format "%s: %d read registers at %.3f ns, tapped %s" $name [llength $read_clocks] \
        $read_arrival [$tap getName]]
}
estimate_parasitics -placement
add_repeaters $branches
puts "clock branch repeaters with the SRAM branches: $repeater_count"
detailed_placement
global_connect

# timing after the tree
set ::clock_tree_built 1
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
set_max_transition $clock_slew_ns -clock_path [all_clocks]
detailed_placement
estimate_parasitics -placement
report_srams tree
report_latency tree
report_gates tree
report_slack "tree func"

# repair
# Slew is held to the flight stepping's 1.0 ns, and hold gets 60 ps of margin
# on the base uncertainty, so the later ECO starts from clean paths. A later
# read_sdc keeps the exceptions and the case analysis of the earlier mode.
# The memory test mode has the functional exceptions and shift mode adds its
# own, so the modes are repaired in this order and shift mode only for hold,
# and the mode pins are freed before each read. Held at 0 from functional
# mode, bist_en hid its memory test paths (-0.22 ns after this repair).
repair_design -cap_margin $max_cap_margin
foreach mode {func mbist} {
    unset_case_analysis [get_ports {test_mode scan_en bist_en}]
    read_sdc constraints/fncc_$mode.sdc
    set_max_transition $max_slew_ns [current_design]
    repair_timing -setup -setup_margin 0.1
    repair_timing -hold -hold_margin 0.06
}
read_sdc constraints/fncc_shift.sdc
repair_timing -hold -hold_margin 0.06

detailed_placement
check_placement -verbose
global_connect
read_sdc constraints/fncc_func.sdc
set_max_transition $max_slew_ns [current_design]
estimate_parasitics -placement
report_srams repaired
report_latency repaired
report_gates repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $out/cts.odb
report_modes cts $out/cts.odb {{estimate_parasitics -placement}}
