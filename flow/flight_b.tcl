source flow/config.tcl
set base $::env(FLIGHT_B_BASE)
set out $::env(FLIGHT_B_OUT)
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
source flow/eco_lib.tcl
source flow/droute.tcl

# objects by name
# Registers keep their RTL names with a suffix from synthesis, and bus bits
# are escaped in the database.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict set registers $register $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    return [dict get $registers $name]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# an input port's net behind its port buffer, antenna diodes aside
proc input_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $loads 0] getInst] X]
    }
    return $net
}

# Loads of the picker's overflow flag other than its own hold loop, the error
# event and the result queue's copy of bit 59. These compute result_blank,
# and revision 2 widens it to overflow or frame.
proc blank_loads {} {
    global block
    set overflow_net [pin_net [register u_picker.overflow] Q]
    set found {}
    foreach iterm [$overflow_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set ends [cone_ends $inst]
        set other [lmap name $ends {
            expr {[regexp {^(u_picker\.overflow|u_control_regs\..*|u_result_port\.entry\[45\])\$} $name] ? [continue] : $name}
        }]
        if {[llength $other]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "expected one result_blank load of u_picker.overflow, found [llength $found]"
    }
    return $found
}

# registers, macros and ports that a cell's output reaches in functional
# mode, so scan data and enable pins end nothing
proc cone_ends {start} {
    set ends {}
    set queue [list $start]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach term [[$output getNet] getBTerms] {
                lappend ends [$term getName]
            }
            foreach load [[$output getNet] getITerms] {
                set next [$load getInst]
                if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} {
                    continue
                }
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                    lappend ends [string map {\\ {}} [$next getName]]
                } else {
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $ends]
}

# Revision 2 in spare cells
# Each new cell is a kind of spare, its pins and their sources: a register's
# output (q: name), the net on a register's pin (pin: name pin), an input
# port behind its buffer (port: name), another new cell, or the cluster's
# tie nets (lo, hi). Cells are taken in order, each the free spare of its
# kind nearest the cells it connects.
set recipe {
    frame_slot_n xor2  {A {q: u_sequencer.tile_slot} B {q: tile_start}}
    map_frame_n  inv   {A {q: map_frame}}
    frame_slot   inv   {A frame_slot_n}
    set_1        nor2  {A map_frame_n B frame_slot_n}
    set_0        nor2  {A map_frame_n B frame_slot}
    keep_1       nand2 {A {q: tile_start} B {q: u_sequencer.tile_slot}}
    tile_slot_n  inv   {A {q: u_sequencer.tile_slot}}
    keep_0       nand2 {A {q: tile_start} B tile_slot_n}
    next_1       ao21  {A1 slot_frame_1 A2 keep_1 B1 set_1}
    next_0       ao21  {A1 slot_frame_0 A2 keep_0 B1 set_0}
    run_1        mux2  {A0 lo A1 next_1 S {q: u_bist_port.datapath_run}}
    run_0        mux2  {A0 lo A1 next_0 S {q: u_bist_port.datapath_run}}
    slot_frame_1 dff   {D run_1 CLK {pin: u_sequencer.slot_overflow[1] CLK} RESET_B {pin: u_sequencer.slot_overflow[1] RESET_B}}
    slot_frame_0 dff   {D run_0 CLK {pin: u_sequencer.slot_overflow[0] CLK} RESET_B {pin: u_sequencer.slot_overflow[0] RESET_B}}

    pick_frame   mux2  {A0 slot_frame_0 A1 slot_frame_1 S {q: u_sequencer.pick_slot}}
    pick_end     mux2  {A0 lo A1 {q: pick_last} S {q: pick_valid}}
    frame_next   mux2  {A0 frame A1 pick_frame S pick_end}
    frame        dff   {D frame_next CLK {pin: u_picker.overflow CLK} RESET_B {pin: u_picker.overflow RESET_B}}
    blank        mux2  {A0 {q: u_picker.overflow} A1 hi S frame}

    entry_frame  dff   {D frame CLK {pin: u_result_port.entry[45] CLK} RESET_B hi}
    tile_bit     mux2  {A0 entry_frame A1 lo S {q: u_result_port.beat}}
    region_next  mux2  {A0 {q: u_result_port.region_pending} A1 lo S {q: u_result_port.pending}}
    held_bit     mux2  {A0 result_bit A1 lo S region_next}
    result_next  mux2  {A0 held_bit A1 tile_bit S {q: u_result_port.entry_valid}}
    result_bit   dff   {D result_next CLK {pin: res_data[59] CLK} RESET_B {pin: res_data[59] RESET_B}}
    result_out   buf   {A result_bit}

    address_01   nor2  {A {port: reg_addr[0]} B {port: reg_addr[1]}}
    address_23   nor2  {A {port: reg_addr[2]} B {port: reg_addr[3]}}
    address_45   nor2  {A {port: reg_addr[4]} B {port: reg_addr[5]}}
    address_03   mux2  {A0 lo A1 address_01 S address_23}
    id_read      mux2  {A0 lo A1 address_03 S address_45}
    id_bit_0     xor2  {A {pin: reg_rdata[0] D} B id_read}
    id_bit_1     xor2  {A {pin: reg_rdata[1] D} B id_read}
}

# where each new cell's output goes in place of the old source
set redirect {
    blank      {blank_loads}
    id_bit_0   {list [[register reg_rdata[0]] findITerm D]}
    id_bit_1   {list [[register reg_rdata[1]] findITerm D]}
}
set output_ports {result_out res_data[55]}

# sources, read before any pin moves
set kinds {
    dff sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1
    xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 ao21 sg13g2_a21o_1 buf sg13g2_buf_4
    delay sg13g2_dlygate4sd3_1
}
set sources [dict create]
foreach {cell kind pins} $recipe {
    dict for {pin source} $pins {
        switch -glob -- $source {
            "q: *" {
                set net [pin_net [register [lindex $source 1]] Q]
            }
            "pin: *" {
                set net [pin_net [register [lindex $source 1]] [lindex $source 2]]
            }
            "port: *" {
                set net [input_net [lindex $source 1]]
            }
            default {
                set net $source
            }
        }
        dict set sources $cell $pin $net
    }
}
set targets [dict create]
dict for {cell command} $redirect {
    dict set targets $cell [eval $command]
}

# spares
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
            return 0
        }
    }
    return 1
}
set free [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_spare {master x y} {
    global free
    set best ""
    foreach inst [dict get $free $master] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free $master left"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# a spare's tie nets: its cluster's lo and hi
proc tie_net {inst level} {
    global block
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    return [$block findNet ${cluster}_$level]
}

# Placement targets
# A cell goes beside the existing cells on its nets. One fed only by new
# cells goes beside those. Cells are taken in recipe order, and a cell whose
# inputs come later in the recipe waits for them. Where every cell left
# waits, as around a flop's hold loop, the first one with a placed neighbour
# goes ahead of its inputs.
set taken [dict create]
set pending [dict keys $sources]
global_route -start_incremental
set touched {}
set relaxed 0
while {[llength $pending]} {
    set progress 0
    foreach cell $pending {
        set points {}
        set ready 1
        dict for {pin net} [dict get $sources $cell] {
            if {$net in {lo hi}} {
                continue
            }
            if {[string match "spare_*" $net] || [dict exists $sources $net]} {
                if {[dict exists $taken $net]} {
                    lappend points [centre [dict get $taken $net]]
                } elseif {$net ne $cell} {
                    set ready 0
                }
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend points [centre [$driver getInst]]
            } elseif {[llength [$net getBTerms]]} {
                set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[dict exists $targets $cell]} {
            foreach iterm [dict get $targets $cell] {
                lappend points [centre [$iterm getInst]]
            }
        }
        if {(!$ready && !$relaxed) || [llength $points] == 0} {
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        dict set taken $cell [take_spare [dict get $kinds [lindex [lsearch -inline -index 0 [lmap {c k p} $recipe {list $c $k}] $cell] 1]] $x $y]
        set pending [lsearch -all -inline -not -exact $pending $cell]
        set progress 1
        if {$relaxed} {
            break
        }
    }
    if {!$progress && $relaxed} {
        error "no placement order for $pending"
    }
    set relaxed [expr {!$progress}]
}

# Connections
# A taken spare loses dont_touch and its ties, and each pin is joined to its
# source. Redirected loads and output ports then move to the new cells.
proc net_of {cell source} {
    global taken
    if {$source in {lo hi}} {
        return [tie_net [dict get $taken $cell] $source]
    }
    if {[string match "spare_*" $source] || ![dict exists $taken $source]} {
        return $source
    }
    set inst [dict get $taken $source]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "eco_$source"]
                $iterm connect $net
            }
            return [$iterm getNet]
        }
    }
    error "$source has no output"
}
proc touch {net} {
    global touched
    if {$net ni $touched} {
        lappend touched $net
    }
}
dict for {cell inst} $taken {
    $inst setDoNotTouch 0
    net_of $cell $cell
}

# Clock leaves
# A new flop takes a leaf of the same subtree as its bank's register, so its
# gate and enable are the same. Of those leaves it takes the nearest with
# fewer than eight sinks, the kit's fanout limit, to which the tree was
# built.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc clock_leaf {reference inst} {
    global block scan_masters
    set source [clock_source $reference]
    lassign [centre $inst] x y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && $net ne $reference} {
            continue
        }
        set sinks 0
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
                if {[[[$iterm getInst] getMaster] getName] in $scan_masters} {
                    incr flops
                }
            }
        }
        if {$flops == 0 || $sinks >= 8 || [clock_source $net] ne $source} {
            continue
        }
        set driver [$net getFirstOutput]
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf with room under [$reference getName]"
    }
    return $best
}

# Nets with room
# Every pin may drive eight, the kit's fanout limit, and repair built the
# reset and enable trees up to it. A new load on a full net of such a tree
# goes to the nearest net of the same tree with room.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}
proc net_with_room {net inst} {
    global block
    if {[load_count $net] < 8} {
        return $net
    }
    set source [clock_source $net]
    lassign [centre $inst] x y
    set best ""
    foreach candidate [$block getNets] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
                || [load_count $candidate] >= 8 || [clock_source $candidate] ne $source} {
            continue
        }
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "[$net getName] drives eight and its tree has no net with room"
    }
    return $best
}

dict for {cell pins} $sources {
    set inst [dict get $taken $cell]
    dict for {pin source} $pins {
        set net [net_of $cell $source]
        if {$pin eq "CLK"} {
            set net [clock_leaf $net $inst]
        } elseif {![dict exists $taken $source] && $source ni {lo hi}} {
            set net [net_with_room $net $inst]
        }
        set iterm [$inst findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    touch [net_of $cell $cell]
}
dict for {cell iterms} $targets {
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [net_of $cell $cell]
    }
}
dict for {cell port} $output_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                error "$port is driven by [$tie getName], not a tie cell"
            }
            # the freed tie keeps a net of its own, so the netlist still
            # shows it as the cell it was
            $iterm disconnect
            $iterm connect [odb::dbNet_create $block "eco_free_[$tie getName]"]
        }
    }
    set driver [dict get $taken $cell]
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getNet]
            $iterm disconnect
            set touched [lsearch -all -inline -not -exact $touched $old]
            odb::dbNet_destroy $old
            $iterm connect $net
        }
    }
    touch $net
}

# Scan
# Each new flop joins the chain of the nearest functional scan flop, just
# ahead of it, and takes that flop's shift enable.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
        lappend chain_flops $inst
    }
}
dict for {cell inst} $taken {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    lassign [centre $inst] x y
    set next ""
    foreach flop $chain_flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {[[$flop findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]
                && ($next eq "" || $distance < $next_distance)} {
            set next $flop
            set next_distance $distance
        }
    }
    if {$next eq ""} {
        error "no chain flop on the clock net of $cell"
    }
    set shift_in [[$next findITerm SCD] getNet]
    foreach pin {SCD SCE} source [list $shift_in [net_with_room [[$next findITerm SCE] getNet] $inst]] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $source
        touch $source
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    lappend chain_flops $inst
    puts "flight_b: $cell shifts ahead of [$next getName]"
}

# Hold on the new paths
# New nets are estimated from placement and the rest keep the flight's
# extraction. Each new or moved endpoint short of 0.1 ns over the 60 ps
# uncertainty in functional or shift mode gets a delay spare ahead of it,
# at most three rounds. The spare is the one nearest the net's driver,
# because a long wire into the delay cell's small input gate breaks the
# antenna rule. The new flops' clocks come from leaves
# that were balanced without them, such as the result queue's gated leaf a
# gate stage later than the picker's.
proc new_endpoints {} {
    global taken targets
    set pins {}
    dict for {cell inst} $taken {
        if {[[$inst getMaster] isSequential]} {
            lappend pins [$inst findITerm D] [$inst findITerm SCD]
        }
    }
    dict for {cell iterms} $targets {
        lappend pins {*}$iterms
    }
    foreach inst [dict values $taken] {
        if {[[$inst getMaster] isSequential]} {
            foreach load [[[$inst findITerm Q] getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "SCD"} {
                    lappend pins $load
                }
            }
        }
    }
    return [lsort -unique $pins]
}
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set hold_margin 0.1
set delays 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    read_spef -corner slow $base/final_slow.spef
    read_spef -corner fast $base/final_fast.spef
    set short [dict create]
    foreach mode {func shift} {
        unset_case_analysis [get_ports {test_mode scan_en bist_en}]
        read_sdc constraints/flight/fncc_$mode.sdc
        set_propagated_clock [all_clocks]
        foreach iterm [new_endpoints] {
            set slack [get_property [sta_pin $iterm] slack_min]
            if {$slack < $hold_margin} {
                dict set short $iterm $slack
            }
        }
    }
    read_sdc constraints/flight/fncc_func.sdc
    if {[dict size $short] == 0} {
        break
    }
    dict for {iterm slack} $short {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        lassign [centre [[[$iterm getNet] getFirstOutput] getInst]] x y
        set delay [take_spare sg13g2_dlygate4sd3_1 $x $y]
        $delay setDoNotTouch 0
        set net [$iterm getNet]
        set output [odb::dbNet_create $block "eco_hold_[incr delays]"]
        set input [$delay findITerm A]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect $net
        [$delay findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        touch $net
        touch $output
        dict set taken "hold_$delays" $delay
        puts [format "flight_b: hold %s/%s at %.3f ns, %s ahead of it" [$inst getName] $pin $slack [$delay getName]]
    }
}
if {[dict size $short]} {
    error "[dict size $short] new endpoints still short of hold after three rounds"
}
puts "flight_b: $delays delay spares for hold"

foreach net [$block getNets] {
    if {[regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Route the touched nets
# Their wires go, and the router joins them again around every other wire.
# Fill stays, and no antenna diode is added: the change is metal only. A
# pin that still breaks the antenna rule gets a spare buf_4 beside it, whose
# larger input gate takes the long wire, and the route runs again.
proc route_touched {} {
    global touched out
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/flight_b_congestion.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out/reports/flight_b_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* $message] || $attempt > 3} {
            error $message
        }
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net ne "" && [[sta::sta_to_db_net $net] getWire] ne "NULL"} {
                odb::dbWire_destroy [[sta::sta_to_db_net $net] getWire]
                puts "flight_b: route again without the wires of [get_full_name $net]"
            }
        }
    }
}
puts "flight_b: [llength $touched] nets to route"
route_touched
set antenna_buffers 0
for {set round 1} {1} {incr round} {
    set antennas [check_antennas -report_file $out/reports/flight_b_antennas.txt]
    puts "flight_b: $antennas antenna violations"
    if {$antennas == 0} {
        break
    }
    if {$round > 2} {
        error "antenna violations left after [expr {$round - 1}] rounds"
    }
    set report [split [read [set file [open $out/reports/flight_b_antennas.txt]]] \n]
    close $file
    set pins {}
    set pin ""
    foreach line $report {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    global_route -start_incremental
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [centre [$iterm getInst]] x y
        set buffer [take_spare sg13g2_buf_4 $x $y]
        $buffer setDoNotTouch 0
        set net [$iterm getNet]
        set output [odb::dbNet_create $block "eco_antenna_[incr antenna_buffers]"]
        set input [$buffer findITerm A]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        touch $net
        touch $output
        dict set taken "antenna_$antenna_buffers" $buffer
        puts "flight_b: antenna at $pin, [$buffer getName] beside it"
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_\d+_(lo|hi)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    route_touched
}

# taken spares
dict for {cell inst} $taken {
    lassign [$inst getLocation] x y
    puts [format "flight_b: %-13s %-22s %-20s at (%7.2f, %7.2f)" $cell [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# connection lengths, as the half perimeter of each net's pins
puts [format "flight_b: %-28s %6s %9s" net pins "span (um)"]
set total 0.0
foreach net $touched {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set total [expr {$total + $span}]
    puts [format "flight_b: %-28s %6d %9.1f" [$net getName] [llength [$net getITerms]] $span]
}
puts [format "flight_b: %d nets, %.1f um of span" [llength $touched] $total]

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
stream_gds $out/final.def $out/final.gds

# Timing of the new paths
# Each new or moved endpoint on the extraction, in a session of its own a
# mode, with the flight's 60 ps of hold uncertainty. The stage's own session
# keeps the exceptions of every mode that it read. Sign-off times them all.
extract_corners final
set pins [lmap iterm [new_endpoints] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
foreach mode {func shift} {
    set session [list {source flow/config.tcl} \
        {set_thread_count 4} \
        {define_corners slow fast} \
        {foreach lib $slow_libs { read_liberty -corner slow $lib }} \
        {foreach lib $fast_libs { read_liberty -corner fast $lib }} \
        [list read_db $out/final.odb] \
        [list read_spef -corner slow $out/final_slow.spef] \
        [list read_spef -corner fast $out/final_fast.spef] \
        {set ::clock_tree_built 1} \
        [list read_sdc constraints/flight/fncc_$mode.sdc] \
        [list set pins $pins] \
        "foreach name \$pins {
            set pin \[get_pins \$name\]
            puts \[format \"flight_b $mode: endpoint %-40s setup %7.3f hold %7.3f\" \$name \
                \[get_property \$pin slack_max\] \[get_property \$pin slack_min\]\]
        }"]
    set result [exec openroad -no_init -exit << [join $session \n] 2>@1]
    set worst_setup Inf
    set worst_hold Inf
    foreach line [split $result \n] {
        if {[regexp {^flight_b \S+: endpoint \S+ +setup +(\S+) hold +(\S+)} $line -> setup hold]} {
            puts $line
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
        } elseif {[string match {*ERROR*} $line]} {
            puts $line
        }
    }
    puts [format "flight_b: new endpoints, worst setup %.3f ns, worst hold %.3f ns (%s)" $worst_setup $worst_hold $mode]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
