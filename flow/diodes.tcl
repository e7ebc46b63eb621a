# diodes at the SRAM pins
# The SRAM abstracts carry neither the macros' own wires nor their gates, so
# check_antennas passes nets that break the rule on the GDS, by up to 29% on
# the address pins. Every SRAM input gets a diode beside its pin, and every
# gate that an SRAM output drives gets one beside it, because the output's
# driver joins the net only on the pin's layer. A diode already on the net
# within reach counts, so the proc can follow each repair that splits a net.
proc macro_diodes {prefix {reach 80.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($reach * $dbu)}]
    set gap [expr {round(1.0 * $dbu)}]
    set width [$diode getWidth]
    set height [$diode getHeight]
    set added 0
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set targets {}
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && [[$sink getInst] getMaster] ne $diode} {
                        lappend targets $sink
                    }
                }
            } else {
                continue
            }
            foreach target $targets {
                set box [$target getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set covered 0
                foreach other [$net getITerms] {
                    if {[[$other getInst] getMaster] ne $diode} {
                        continue
                    }
                    lassign [[$other getInst] getLocation] dx dy
                    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                        set covered 1
                        break
                    }
                }
                if {$covered} {
                    continue
                }

                # beside a macro pin, outside the macro's nearest edge
                set owner [$target getInst]
                if {[[$owner getMaster] isBlock]} {
                    set outline [$owner getBBox]
                    set edges [list \
                        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
                        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
                    set nearest [lsearch $edges [tcl::mathfunc::min {*}$edges]]
                    set x [expr {$x - $width / 2}]
                    set y [expr {$y - $height / 2}]
                    switch $nearest {
                        0 {set y [expr {[$outline yMin] - $height - $gap}]}
                        1 {set y [expr {[$outline yMax] + $gap}]}
                        2 {set x [expr {[$outline xMin] - $width - $gap}]}
                        3 {set x [expr {[$outline xMax] + $gap}]}
                    }
                } else {
                    lassign [$owner getLocation] x y
                }
                while {[$block findInst "${prefix}_diode_[incr index]"] ne "NULL"} {}
                set new [odb::dbInst_create $block $diode "${prefix}_diode_$index"]
                $new setLocation $x $y
                $new setPlacementStatus PLACED
                [$new findITerm A] connect $net
                incr added
            }
        }
    }
    puts "$prefix: $added diodes at SRAM pins"
    return $added
}
