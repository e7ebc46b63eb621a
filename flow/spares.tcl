source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents, two rows each
# The flop is the design's own scan flop, so that a used one can join a chain.
set spare_rows {
    {dff sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1
     xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 tielo sg13g2_tielo}
    {dff sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1
     mux2 sg13g2_mux2_1 ao21 sg13g2_a21o_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
     tiehi sg13g2_tiehi}
}
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc row_width {kinds} {
    global db
    set width 0
    foreach {kind master} $kinds {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}
set cluster_width [expr {max([row_width [lindex $spare_rows 0]], [row_width [lindex $spare_rows 1]])}]
set cluster_width [expr {($cluster_width + $site_width - 1) / $site_width * $site_width}]

# legal spots
# A cluster takes two stacked rows that both cover its width, clear of the
# SRAMs, their row halos, every blockage and earlier clusters.
set keepouts {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

proc clear {x0 y0 x1 y1} {
    global keepouts
    foreach box $keepouts {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

proc row_covers {y x0 x1} {
    global rows
    foreach row $rows {
        lassign $row row_y row_x0 row_x1
        if {$row_y == $y && $row_x0 <= $x0 && $x1 <= $row_x1} {
            return 1
        }
    }
    return 0
}

# nearest legal spot to a point, searched outward in 5 um rings up to 100 um
proc legal_spot {x y} {
    global rows cluster_width row_height site_width dbu
    for {set ring 0} {$ring <= 20} {incr ring} {
        set reach [expr {$ring * 5 * $dbu}]
        set best {}
        set best_distance {}
        foreach row $rows {
            set row_y [lindex $row 0]
            if {abs($row_y - $y) > $reach + $row_height} {
                continue
            }
            foreach dx [list [expr {-$reach}] 0 $reach] {
                set x0 [expr {($x + $dx - $cluster_width / 2) / $site_width * $site_width}]
                set x1 [expr {$x0 + $cluster_width}]
                set top [expr {$row_y + $row_height}]
                if {![row_covers $row_y $x0 $x1] || ![row_covers $top $x0 $x1]
                    || ![clear $x0 $row_y $x1 [expr {$top + $row_height}]]} {
                    continue
                }
                set distance [expr {hypot($x0 + $cluster_width / 2 - $x, $top - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $x0 $row_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return {}
}

proc orient_of {y} {
    global rows
    foreach row $rows {
        if {[lindex $row 0] == $y} {
            return [lindex $row 3]
        }
    }
    error "no row at $y"
}

proc add_cluster {x0 y0} {
    global block db spare_rows keepouts cluster_width row_height clusters
    set index [llength $clusters]
    set low [odb::dbNet_create $block "spare_${index}_lo"]
    set high [odb::dbNet_create $block "spare_${index}_hi"]
    set counts [dict create]
    set y $y0
    foreach kinds $spare_rows {
        set x $x0
        foreach {kind master_name} $kinds {
            set master [$db findMaster $master_name]
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master "spare_${index}_${kind}[expr {[dict get $counts $kind] - 1}]"]
            $inst setOrient [orient_of $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {$kind eq "tielo"} {
                        $iterm connect $low
                    } elseif {$kind eq "tiehi"} {
                        $iterm connect $high
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            incr x [$master getWidth]
        }
        incr y $row_height
    }
    lappend keepouts [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + 2 * $row_height}]]
    lappend clusters [list [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $row_height}]]
}

# grid of clusters
# A square grid of pitch p leaves no point more than p/sqrt(2) from a grid
# point, so 200 um keeps every point within 141 um before legalization.
set clusters {}
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set spot [legal_spot $x $y]
        if {$spot ne ""} {
            add_cluster {*}$spot
        }
    }
}
set grid_clusters [llength $clusters]

# reach
# Row points outside the blockages are sampled every 10 um. While one lies
# farther than the reach from every cluster, a cluster is added at the
# farthest.
set step [expr {10 * $dbu}]
set samples {}
foreach row $rows {
    lassign $row row_y row_x0 row_x1
    for {set x $row_x0} {$x <= $row_x1} {incr x $step} {
        if {[clear $x $row_y [expr {$x + 1}] [expr {$row_y + 1}]]} {
            lappend samples [list $x $row_y]
        }
    }
}
proc farthest {} {
    global samples clusters
    set worst 0.0
    set where {}
    foreach sample $samples {
        lassign $sample x y
        set nearest Inf
        foreach cluster $clusters {
            lassign $cluster cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $sample
        }
    }
    return [list $worst {*}$where]
}
set reach [expr {$spare_reach * $dbu}]
while {1} {
    lassign [farthest] worst x y
    if {$worst <= $reach} {
        break
    }
    set spot [legal_spot $x $y]
    if {$spot eq ""} {
        error [format "no legal spot for a spare cluster near (%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    add_cluster {*}$spot
}

# Repair and the tree builder leave dont_touch cells and nets alone, and so
# does global_connect, so the supplies are joined first. The flops stay free
# of dont_touch, because a dont_touch flop stops the tree builder.
global_connect
set spare_area 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d clusters (%d on the grid), %.0f um2, every row point within %.1f um" \
    [llength $clusters] $grid_clusters [expr {$spare_area / double($dbu * $dbu)}] [expr {$worst / double($dbu)}]]

write_db $out/spares.odb
