read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_x [expr {[$die dx] / 2}]
set half_y [expr {[$die dy] / 2}]

proc quarter {inst} {
    global half_x half_y
    lassign [$inst getLocation] x y
    if {$y >= $half_y} {
        return northwest
    }
    return [expr {$x < $half_x ? "southwest" : "southeast"}]
}

# A spare is free while every input is tied and its output loads nothing.
proc free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
            return 0
        }
    }
    return 1
}

# count by kind and quarter
set counts [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lappend spares $inst
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
        set state tie
    } elseif {[free $inst]} {
        set state free
    } else {
        set state used
        lassign [$inst getLocation] x y
        puts [format "used %-22s %-20s at (%.2f, %.2f)" [$inst getName] $master \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    dict incr counts "$master [quarter $inst] $state"
}
if {[llength $spares] == 0} {
    puts "FAIL spares: no spare cells in $::env(CHECK_DB)"
    exit 1
}

set masters [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
puts [format "%-22s %-10s %6s %6s %6s" cell quarter free used ties]
foreach master $masters {
    foreach quarter {northwest southwest southeast} {
        set row {}
        foreach state {free used tie} {
            set key "$master $quarter $state"
            lappend row [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        }
        puts [format "%-22s %-10s %6d %6d %6d" $master $quarter {*}$row]
    }
}

# against the start
# Every spare of the start must still be there, of the same cell, in the
# same place and orientation.
if {[info exists ::env(SPARE_START)]} {
    set now [dict create]
    foreach inst $spares {
        dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(SPARE_START)
    set problems {}
    set compared 0
    foreach inst [[[$start_db getChip] getBlock] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr compared
        set was [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {![dict exists $now $name]} {
            lappend problems "$name is missing"
        } elseif {[dict get $now $name] ne $was} {
            lappend problems "$name was $was, is [dict get $now $name]"
        }
    }
    if {$compared == 0} {
        lappend problems "no spare cells in $::env(SPARE_START)"
    }
    if {[llength $problems]} {
        puts "FAIL spares: [llength $problems] of $compared spares changed since $::env(SPARE_START)"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        exit 1
    }
    puts "PASS spares: $compared spares unchanged since $::env(SPARE_START)"
}
puts "spares: [llength $spares] cells"
