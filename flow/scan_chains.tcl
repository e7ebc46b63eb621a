# chain order by placement
# Flops are split by the clock port that reaches them, ordered in 60 um strips
# that alternate in direction, and cut into equal chains. A chain never ends on
# a flop whose output feeds a single flop, so no chain ends on the first stage
# of a synchronizer.

proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set next ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc feeds_one_flop {inst} {
    global scan_masters
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[[$load getInst] getMaster] getName] in $scan_masters && [[$load getMTerm] getName] eq "D"}]
}

# a flop that samples the other domain, such as a holding register's
# capture, ends no chain either
proc takes_other_clock {inst port} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        return 0
    }
    return [expr {[clock_port [[[$driver getInst] findITerm CLK] getNet]] ne $port}]
}

set strip [expr {60 * [$block getDbUnitsPerMicron]}]
set domains [dict create]
# spare flops join a chain only when an ECO takes them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend domains $port [list $band $along $inst]
}

set chains {}
foreach {port first count} {clk_core 0 6 clk_ctrl 6 2} {
    if {![dict exists $domains $port]} {
        error "no scan flops on $port"
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        set members [lmap entry [lrange $ordered $from $to] {lindex $entry 2}]
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index > 0 && ([feeds_one_flop [lindex $members $index]]
            || [takes_other_clock [lindex $members $index] $port])} {incr index -1} {}
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        lappend chains [expr {$first + $chain}] $members
    }
}
dict for {port entries} $domains {
    if {$port ni {clk_core clk_ctrl}} {
        error "[llength $entries] scan flops are clocked from '$port'"
    }
}

foreach {chain members} $chains {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $source
    puts "chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}
