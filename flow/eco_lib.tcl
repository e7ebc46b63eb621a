# Procedures shared by the repair after routing (flow/repair_routed.tcl) and
# the flight ECO (flow/flight.tcl), and the GDS stream of both databases.

# Cell, master, place, orientation and pin of every signal net's pins. A net
# whose entry is the same before and after a repair keeps its wires and its
# extracted parasitics.
proc pin_places {} {
    set block [ord::get_db_block]
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

# Nets near their slew or capacitance limit on the extraction
# repair_design finds an over-limit net by its extracted parasitics but sizes
# its fix by the wire estimate. A long two-pin net, such as an SRAM output,
# then reads under its limit and is left as it was. The fifth route's repair
# left A_DOUT[3] of u_tr2 at 68.8 fF against its 64 fF that way, and the
# flow's extraction read it a few femtofarads below sign-off's.
# This reads the worst pins of both corners, keeps each one whose slew or
# capacitance is within the margin (a fraction of its limit) of the limit,
# and returns the nets whose pins are as they were when the extraction was
# read (start_pins, from pin_places). A net that repair changed carries a
# void extraction and is left to the estimate's repair.
proc nets_near_limit {start_pins slew_margin cap_margin {count 2000}} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count $count
    set report [sta::redirect_string_end]
    set current [pin_places]
    set nets {}
    set section ""
    set rows [dict create]
    set near [dict create]
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> section]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value]} {
            continue
        }
        dict incr rows $section
        set margin [expr {$section eq "slew" ? $slew_margin : $cap_margin}]
        if {$value <= $limit * (1.0 - $margin)} {
            dict set near $section 0
            continue
        }
        dict set near $section 1
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        set net_name [$db_net getName]
        if {$net_name in $nets || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"
                || ![dict exists $start_pins $net_name]
                || [dict get $start_pins $net_name] ne [dict get $current $net_name]} {
            continue
        }
        lappend nets $net_name
    }
    foreach section {slew capacitance} {
        if {![dict exists $rows $section]} {
            error "nets_near_limit: no $section row read from report_check_types"
        }
        # a list cut while its last pin was still near the limit is read again, longer
        if {[dict get $rows $section] >= $count && [dict get $near $section]} {
            return [nets_near_limit $start_pins $slew_margin $cap_margin [expr {$count * 4}]]
        }
    }
    puts [format "nets_near_limit: %d slew and %d capacitance rows read, %d nets near a limit" \
        [dict get $rows slew] [dict get $rows capacitance] [llength $nets]]
    return $nets
}

# An sg13g2_buf_4 beside the driver of each net, which then drives only that
# buffer's input.
proc buffer_at_driver {nets prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set done 0
    foreach net_name $nets {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "$prefix: $net_name has no single driver pin, left as it is"
            continue
        }
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
            -buffer_name ${prefix}_drv_ -net_name ${prefix}_drv_net_
        puts "$prefix: $net_name buffered at [get_full_name $driver]"
        incr done
    }
    return $done
}

# GDS of a routed database
# KLayout streams the DEF with the kit's own layer map and takes every cell
# from the kit's GDS. LEF files are named in full, since the reader would
# otherwise look for them beside the DEF.
proc stream_gds {def gds} {
    global kit tech_lef cell_lef sram_lefs sram_masters
    set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
    set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    foreach master $sram_masters {
        lappend layouts $kit/sg13g2_sram/gds/$master.gds
    }
    file delete -force $gds
    exec strm2gds --lefdef-no-implicit-lef --lefdef-map=$klayout_tech/sg13g2.map \
        --lefdef-lefs=[join [concat [list $tech_lef $cell_lef] $sram_lefs] ,] \
        --lefdef-lef-layouts=[join $layouts ,] --lefdef-macro-resolution-mode=2 \
        $def $gds >@ stdout 2>@ stderr
    if {![file exists $gds] || [file size $gds] == 0} {
        error "no GDS written"
    }
    puts [format "%s: %.1f MB" [file tail $gds] [expr {[file size $gds] / 1e6}]]
}
