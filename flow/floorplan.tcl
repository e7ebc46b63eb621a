source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $out/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# size of the L
# Flops are counted at the area of their scan twins, and the growth factor
# stands for the tie cells and buffers that placement adds.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^sg13g2_dfrbp(q?)_([12])$} [$master getName] -> plain drive]} {
        set master [$db findMaster sg13g2_sdfrbp${plain}_$drive]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_pair [expr {2 * 3.78}]
set height [expr {sqrt(($cell_area * $placement_growth + $macro_area) / ($utilization * 1.5))}]
set height [expr {ceil($height / $row_pair) * $row_pair}]

# The chip floorplan holds the outline of release 1.0. A smaller netlist keeps
# it and runs at a lower utilization, and a larger one is an error.
set released_height 1512.0
if {$height > $released_height} {
    error [format "the cells need a height of %.2f um, more than the released %.2f um" $height $released_height]
}
set height $released_height
set width [expr {2 * $height}]
set half_height [expr {$height / 2}]
set half_width [expr {$width / 2}]
puts [format "cells %.0f um2 (x%.2f), macros %.0f um2, outline %.2f x %.2f um, L %.0f um2" \
    $cell_area $placement_growth $macro_area $width $height [expr {1.5 * $height * $height}]]

set outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# SRAMs by master and instance path
proc sram {role} {
    global block sram_masters
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters
            && [regexp "(^|\[./\])u_${role}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM for u_$role, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put {inst x y orient} {
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# NW quarter: transpose bank against the top and west edges
lassign [size_of [sram tr0]] tr_width tr_height
set tr_top [expr {$height - $tr_height}]
set tr_bottom [expr {$tr_top - $transpose_channel - $tr_height}]
set tr_east [expr {ceil(($tr_width + $macro_channel) / 0.48) * 0.48}]
put [sram tr0] 0 $tr_top R0
put [sram tr1] $tr_east $tr_top R0
put [sram tr2] 0 $tr_bottom MX
put [sram tr3] $tr_east $tr_bottom MX

# SE quarter: spectrum bank at the east end, facing one band
lassign [size_of [sram ts0]] ts_width ts_height
lassign [size_of [sram ms0]] ms_width ms_height
set ts_x [expr {floor(($core_east - $ts_width) / 0.48) * 0.48}]
set ms_x [expr {floor(($ts_x - $macro_channel - $ms_width) / 0.48) * 0.48}]
put [sram ts0] $ts_x [expr {$half_height - $ts_height}] R0
put [sram ms0] $ms_x [expr {$half_height - $ms_height}] R0
put [sram ts1] $ts_x 0 MX
put [sram ms1] $ms_x 0 MX

# SW quarter: energy store on the south edge, centred in the quarter
lassign [size_of [sram en]] en_width en_height
set en_x [expr {($half_width - $en_width) / 2}]
put [sram en] $en_x 0 MX

# The row below the notch's south edge would have its VDD rail on that edge,
# and the rail is drawn only where the L goes on above it. East of the notch's
# west edge that row is shortened away, so that no cell there loses its rail.
set notch_x [expr {round($half_width * $dbu)}]
set notch_y [expr {round($half_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    lassign [$row getOrigin] row_x row_y
    set row_name [$row getName]
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set row_spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL \
        [expr {($notch_x - $row_x) / $row_spacing}] $row_spacing
    puts "row $row_name ends at the notch's west edge"
}

# The SRAMs' wells reach 0.23 um past their outline. Rows start 4 um from an
# SRAM above and below: at 2 um, the first row above each transpose SRAM in
# its mirrored orientation broke the well spacing rule (NW.b1).
cut_rows -halo_width_x 2 -halo_width_y 4

# keep-outs
# Logic is kept out of the gaps between SRAM ends by soft blockages, so that
# only repair buffers land there and the routes through them stay open.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set limit [expr {round(($macro_channel + 60) * $dbu)}]
foreach left $macros {
    set a [$left getBBox]
    foreach right $macros {
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap <= $limit && $high > $low} {
            set blockage [odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high]
            $blockage setSoft
        }
    }
}

set notch [list [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# pins
# Pins are drawn by odb so that those on the notch edges lie inside the L.
proc spread {names layer side from to} {
    global block dbu half_width half_height
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set layer [[[ord::get_db] getTech] findLayer $layer]
    set depth [expr {round(1.0 * $dbu)}]
    set half [expr {round(0.1 * $dbu)}]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        incr index
        switch $side {
            west {
                set y [expr {round($along / 0.42) * round(0.42 * $dbu)}]
                set box [list 0 [expr {$y - $half}] $depth [expr {$y + $half}]]
            }
            notch_west {
                set x [expr {round($half_width * $dbu)}]
                set y [expr {round($along / 0.42) * round(0.42 * $dbu)}]
                set box [list [expr {$x - $depth}] [expr {$y - $half}] $x [expr {$y + $half}]]
            }
            south {
                set x [expr {round($along / 0.48) * round(0.48 * $dbu)}]
                set box [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth]
            }
            notch_south {
                set x [expr {round($along / 0.48) * round(0.48 * $dbu)}]
                set y [expr {round($half_height * $dbu)}]
                set box [list [expr {$x - $half}] [expr {$y - $depth}] [expr {$x + $half}] $y]
            }
        }
        set term [$block findBTerm $name]
        foreach old [$term getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
    }
}

proc ports {pattern} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        if {[regexp $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

set edge_gap 20.0
set map_low [expr {$half_height - 100}]
spread [ports {^map_}] $pin_hor_layer west $map_low [expr {$tr_bottom - $edge_gap}]

set templates [ports {^tpl_}]
set split [expr {[llength $templates] / 2}]
set notch_pitch 6.0
spread [lrange $templates 0 [expr {$split - 1}]] $pin_hor_layer notch_west \
    [expr {$half_height + $edge_gap}] [expr {$half_height + $edge_gap + $split * $notch_pitch}]
spread [lrange $templates $split end] $pin_ver_layer notch_south \
    [expr {$half_width + $edge_gap}] [expr {$half_width + $edge_gap + ([llength $templates] - $split) * $notch_pitch}]

spread [ports {^bist_}] $pin_ver_layer south $edge_gap [expr {$en_x - $edge_gap}]
set control [concat [ports {^reg_}] [ports {^(scan_|test_mode$)}] [ports {^rst_}] [ports {^clk_ctrl$}]]
spread $control $pin_ver_layer south [expr {$en_x + $en_width + $edge_gap}] [expr {$half_width - $edge_gap}]
spread [ports {^clk_core$}] $pin_ver_layer south [expr {$half_width - 1}] [expr {$half_width + 1}]
spread [ports {^res_}] $pin_ver_layer south [expr {$half_width + $edge_gap}] [expr {$ms_x - $edge_gap}]

foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [llength [$term getBPins]] == 0} {
        error "port [$term getName] has no side"
    }
}

write_db $out/floorplan.odb
