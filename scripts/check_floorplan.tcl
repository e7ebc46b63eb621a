source flow/config.tcl
set_thread_count 4

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "PASS $name"
        return
    }
    incr failures
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL input: no database given in CHECK_DB"
    exit 1
}
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
set problems {}
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point getX] [$point getY]]
}
set expected [list [list 0 0] [list $width 0] [list $width $half_height] \
    [list $half_width $half_height] [list $half_width $height] [list 0 $height]]
if {[lsort -unique $points] ne [lsort $expected]} {
    lappend problems "die is not an L with its northeast quarter removed: $points"
}
if {abs($width - 2 * $height) > 2 * $dbu} {
    lappend problems "bounding box is [um $width] x [um $height], not 2:1"
}
verdict outline $problems

# utilization of the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set l_area [expr {0.75 * double($width) * $height}]
set measured [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" $measured \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]
set problems {}
if {abs($measured - 100.0 * $utilization) > 1.0} {
    lappend problems [format "%.1f%% is outside %.0f +- 1 point" $measured [expr {100.0 * $utilization}]]
}
verdict utilization $problems

# notch
set notch [list $half_width $half_height $width $height]
set problems {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} {
        lappend problems "instance [$inst getName] in the notch"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
        lappend problems "row [$row getName] in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape {*}$notch]} {
                lappend problems "[$net getName] shape on [[$shape getTechLayer] getName] in the notch"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[overlaps $shape {*}$notch]} {
                lappend problems "wire of [$net getName] in the notch"
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$notch]} {
                lappend problems "pin [$term getName] in the notch"
            }
        }
    }
}
verdict notch $problems

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {[llength $macros] != 9} {
    lappend problems "[llength $macros] macros, expected 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        lappend problems "$name is $orient"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height
        || [overlaps $box {*}$notch]} {
        lappend problems "$name lies outside the L"
    }
    foreach other $macros {
        set edges [lmap side {xMin yMin xMax yMax} {[$other getBBox] $side}]
        if {$other ne $inst && [overlaps $box {*}$edges]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }

    # pins on the lower edge of the master face down in R0 and up in MX
    set depth [expr {20 * $dbu}]
    if {$orient eq "R0"} {
        set probe [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
        set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    lassign $probe x1 y1 x2 y2
    if {$y1 < 0 || $y2 > $height || ($y2 > $half_height && $x2 > $half_width)} {
        lappend problems "$name faces its pins to the outline"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] {*}$probe]} {
            lappend problems "$name faces its pins to [$other getName]"
        }
    }
}
verdict macros $problems

# channels between SRAM ends
set problems {}
set reach [expr {round(($macro_channel + 60) * $dbu)}]
foreach left $macros {
    set a [$left getBBox]
    foreach right $macros {
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap <= 0 || $gap > $reach || $high <= $low} {
            continue
        }
        set pair "[$left getName] and [$right getName]"
        if {$gap < $macro_channel * $dbu} {
            lappend problems "channel between $pair is [um $gap] um"
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$a xMax] && [$box xMax] >= [$b xMin]
                && [$box yMin] <= $low && [$box yMax] >= $high} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "channel between $pair has no soft blockage"
        }
    }
}
verdict channels $problems

# pin sides
set sides {
    {^map_} west
    {^tpl_} notch
    {^clk_core$} corner
    {^(clk_ctrl$|rst_)} near_corner
    {^(res_|reg_|bist_|scan_|test_mode$)} south
}
set problems {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set side ""
    foreach {pattern rule} $sides {
        if {[regexp $pattern $name]} {
            set side $rule
            break
        }
    }
    if {$side eq ""} {
        lappend problems "$name has no side rule"
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        lappend problems "$name is not placed"
    }
    foreach pin $pins {
        set box [$pin getBBox]
        switch $side {
            west {set good [expr {[$box xMin] == 0}]}
            south {set good [expr {[$box yMin] == 0}]}
            corner {set good [expr {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - $half_width) <= 50 * $dbu}]}
            near_corner {set good [expr {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - $half_width) <= 150 * $dbu}]}
            notch {set good [expr {([$box xMax] == $half_width && [$box yMin] >= $half_height)
                || ([$box yMax] == $half_height && [$box xMin] >= $half_width)}]}
        }
        if {!$good} {
            lappend problems "$name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge"
        }
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer < 1 || $layer > 5} {
                lappend problems "$name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict pins $problems

# pin order
# The order file gives every signal port its edge, its place along the edge
# and its layer. PIN_ORDER names another file.
set order_file flow/pin_order.txt
if {[info exists ::env(PIN_ORDER)]} {
    set order_file $::env(PIN_ORDER)
}
set problems {}
set groups {}
set listed [dict create]
set places [dict create]
if {[catch {open $order_file} handle]} {
    lappend problems "cannot read $order_file"
} else {
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields edge place layer group
        set names {}
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $group -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } elseif {[regexp {^\w+(\[\d+\])?$} $group]} {
            set names [list $group]
        }
        if {[llength $fields] != 4 || $edge ni {west south notch_west notch_south}
            || ![string is integer -strict $place] || [[$db getTech] findLayer $layer] eq "NULL"
            || [llength $names] == 0} {
            lappend problems "$order_file line $number is not 'edge order layer ports': $line"
            continue
        }
        if {[dict exists $places $edge $place]} {
            lappend problems "$order_file gives order $place on the $edge edge twice"
        }
        dict set places $edge $place 1
        lappend groups [list $edge $place $layer $group $names]
        foreach name $names {
            if {[dict exists $listed $name]} {
                lappend problems "$name is listed twice"
            }
            dict set listed $name [list $edge $layer]
        }
    }
    close $handle
    if {[dict size $listed] == 0} {
        lappend problems "$order_file lists no ports"
    }
}

# edge, place along it and layer of every signal pin
set found [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        lappend problems "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        dict set found $name [list west $layer $y]
    } elseif {[$box yMin] == 0} {
        dict set found $name [list south $layer $x]
    } elseif {[$box xMax] == $half_width && [$box yMin] >= $half_height} {
        dict set found $name [list notch_west $layer $y]
    } elseif {[$box yMax] == $half_height && [$box xMin] >= $half_width} {
        dict set found $name [list notch_south $layer $x]
    } else {
        dict set found $name [list none $layer 0]
    }
}

foreach name [lsort -dictionary [dict keys $found]] {
    lassign [dict get $found $name] edge layer
    if {![dict exists $listed $name]} {
        if {[dict size $listed]} {
            lappend problems "$name on the $edge edge is not listed"
        }
        continue
    }
    lassign [dict get $listed $name] listed_edge listed_layer
    if {$edge ne $listed_edge} {
        lappend problems "$name is on the $edge edge, listed on the $listed_edge edge"
    }
    if {$layer ne $listed_layer} {
        lappend problems "$name is on $layer, listed on $listed_layer"
    }
}
foreach name [lsort -dictionary [dict keys $listed]] {
    if {![dict exists $found $name]} {
        lappend problems "$name is listed but is no signal port"
    }
}

proc span {ranks} {
    set first [lindex $ranks 0]
    set run {}
    for {set rank $first} {[llength $run] < [llength $ranks]} {incr rank} {
        lappend run $rank
    }
    if {$run eq $ranks} {
        return [expr {[llength $ranks] == 1 ? $first : "$first to [lindex $ranks end]"}]
    }
    if {[llength $ranks] > 6} {
        return "[join [lrange $ranks 0 5] {, }], ..."
    }
    return [join $ranks {, }]
}

# Ports found on another edge are left out of the order, so that one moved
# pin is reported once and not as a shift of every pin after it.
foreach edge {west south notch_west notch_south} {
    set expected {}
    foreach group [lsort -integer -index 1 [lsearch -all -inline -index 0 $groups $edge]] {
        foreach name [lindex $group 4] {
            if {[dict exists $found $name] && [lindex [dict get $found $name] 0] eq $edge} {
                lappend expected $name
            }
        }
    }
    set placed {}
    dict for {name where} $found {
        lassign $where found_edge layer position
        if {$found_edge eq $edge && [dict exists $listed $name] && [lindex [dict get $listed $name] 0] eq $edge} {
            lappend placed [list $name $position]
        }
    }
    set actual [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]
    if {$actual eq $expected} {
        continue
    }
    foreach group [lsort -integer -index 1 [lsearch -all -inline -index 0 $groups $edge]] {
        lassign $group group_edge place layer ports names
        set want {}
        set have {}
        foreach name $names {
            set rank [lsearch -exact $expected $name]
            if {$rank >= 0} {
                lappend want [expr {$rank + 1}]
                lappend have [expr {[lsearch -exact $actual $name] + 1}]
            }
        }
        if {$want ne $have} {
            set noun [expr {[llength $have] == 1 ? "position" : "positions"}]
            lappend problems "$edge order $place, $ports: found at $noun [span $have], listed at [span $want]"
        }
    }
}
verdict pin_order $problems

# layers in the flow settings and the grid
set tech [$db getTech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] end]]
set problems {}
if {[$top_signal getRoutingLevel] > 5} {
    lappend problems "signal layers reach [$top_signal getName]"
}
foreach layer [list $pin_hor_layer $pin_ver_layer] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 5} {
        lappend problems "pins on $layer"
    }
}
if {[lsort $grid_layers] ne [lsort {Metal5 TopMetal1}]} {
    lappend problems "grid layers are $grid_layers"
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 5} {
                    lappend problems "[$net getName] routed on [$layer getName]"
                }
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            switch $layer {
                Metal1 {
                    if {[$shape getDY] > [$shape getDX]} {
                        lappend problems "[$net getName] has an upright Metal1 shape"
                    }
                }
                Metal5 {
                    if {max([$shape getDX], [$shape getDY]) <= ($strap_width + 1.0) * $dbu} {
                        continue
                    }
                    # a strap may reach a TopMetal1 strap that straddles the macro edge
                    set inside 0
                    set reach [expr {round($strap_width * $dbu)}]
                    foreach inst $macros {
                        set box [$inst getBBox]
                        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
                            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                            set inside 1
                        }
                    }
                    if {!$inside} {
                        lappend problems "[$net getName] Metal5 strap at ([um [$shape xMin]], [um [$shape yMin]]) is not over an SRAM"
                    }
                    dict lappend straps [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                TopMetal1 {
                    if {[$shape getDX] > [$shape getDY]} {
                        lappend problems "[$net getName] TopMetal1 strap runs east to west"
                    }
                }
                default {
                    lappend problems "[$net getName] has a grid shape on $layer"
                }
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "no $name net"
        continue
    }
    set pinned 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    set pinned 1
                }
            }
        }
    }
    if {!$pinned} {
        lappend problems "$name has no TopMetal1 pins"
    }
}
verdict layers $problems

# every supply band of every SRAM crossed by a Metal5 strap
# VDD! pins reach 38.825 um from the pin edge and VDDARRAY! starts at 45.465 um.
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set tall [$box getDY]
    set vdd_band [list 0 [expr {round(38.825 * $dbu)}]]
    set array_band [list [expr {round(45.465 * $dbu)}] $tall]
    foreach {label band} [list VDD! $vdd_band VDDARRAY! $array_band] {
        lassign $band low high
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$tall - $high}] [expr {$tall - $low}]] low high
        }
        set low [expr {[$box yMin] + $low}]
        set high [expr {[$box yMin] + $high}]
        set found 0
        if {[dict exists $straps VDD]} {
            foreach strap [dict get $straps VDD] {
                lassign $strap x1 y1 x2 y2
                if {$y1 >= $low && $y2 <= $high && $x1 < [$box xMax] && $x2 > [$box xMin]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend problems "[$inst getName] has no Metal5 strap over its $label pins"
        }
    }
}
verdict sram_straps $problems

# supplies
set problems {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend problems "[$inst getName]/[[$term getMTerm] getName] is not on a [string tolower $kind] net"
        }
    }
}
verdict supplies $problems

# scan
proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# free spares
# A spare flop whose clock is still tied stays out of the chains. Its output
# must then load nothing, and every input of a free spare is tied.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}
set problems {}
set free_flops {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    incr spare_count
    if {[$inst findITerm CLK] ne "NULL" && [tied [$inst findITerm CLK]]} {
        lappend free_flops $inst
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            lappend problems "[$inst getName] has a tied clock and drives logic"
        }
    }
}
if {$spare_count == 0} {
    lappend problems "no spare cells"
}
puts "spares: $spare_count cells, [llength $free_flops] flops free"
verdict spares $problems

set problems {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && $inst ni $free_flops} {
        if {$master ni $scan_masters} {
            lappend problems "[$inst getName] is a $master, not a scan flop"
            continue
        }
        lappend flops $inst
    }
}
set enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [through_buffers $net] ne $enable} {
        lappend problems "[$inst getName] shift enable is not scan_en"
    }
}
verdict scan_flops $problems

set problems {}
set seen [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 6 ? "clk_core" : "clk_ctrl"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next ""
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set inst [$term getInst]
                if {[is_buffer $inst]} {
                    lappend queue [[$inst findITerm X] getNet]
                } elseif {[[$term getMTerm] getName] eq "SCD"} {
                    set next $inst
                }
            }
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen $next]} {
            lappend problems "chain $chain loops at [$next getName]"
            break
        }
        dict set seen $next $chain
        incr length
        set last $next
        set port [clock_port [[$next findITerm CLK] getNet]]
        if {$port ne $domain} {
            lappend problems "chain $chain holds [$next getName] clocked from '$port'"
        }
        set net [[$next findITerm Q] getNet]
    }
    set ends 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getBTerms] {
            if {[$term getName] eq "scan_out\[$chain\]"} {
                set ends 1
            }
        }
        foreach term [$current getITerms] {
            if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
                lappend queue [[[$term getInst] findITerm X] getNet]
            }
        }
    }
    if {!$ends} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length == 0} {
        lappend problems "chain $chain is empty"
    }
    # the first stage of a synchronizer takes its D from the other clock
    if {$last ne ""} {
        set source [driver_of [through_buffers [[$last findITerm D] getNet]]]
        if {$source ne "" && [[$source getMTerm] getName] eq "Q"} {
            set source_port [clock_port [[[$source getInst] findITerm CLK] getNet]]
            if {$source_port ne $domain} {
                lappend problems "chain $chain ends on [$last getName], the first stage of a synchronizer"
            }
        }
    }
    puts "chain $chain: $length flops on $domain"
}
foreach inst $flops {
    if {![dict exists $seen $inst]} {
        lappend problems "[$inst getName] is on no chain"
    }
}
verdict scan_chains $problems

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
