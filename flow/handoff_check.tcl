source flow/config.tcl
set out $::env(FLOW_OUT)
set views $out/views
set_thread_count 4

set database $out
if {[info exists ::env(FLOW_DB)]} {
    set database $::env(FLOW_DB)
}
set constraints constraints
if {[info exists ::env(FLOW_CONSTRAINTS)]} {
    set constraints $::env(FLOW_CONSTRAINTS)
}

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

proc contents {path} {
    set handle [open $path]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    return $text
}

# files
set corners {slow typ fast}
set modes {func shift mbist}
set names {fncc.gds fncc.lef fncc.v}
foreach corner $corners {
    lappend names fncc_$corner.lib fncc_$corner.spef
}
foreach mode $modes {
    foreach corner $corners {
        lappend names fncc_${mode}_$corner.sdc
    }
}
set problems {}
foreach name $names {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
        lappend problems "$views/$name is missing or empty"
    }
}
verdict files $problems
if {$failures} {
    puts "handoff_check: the hand-off is incomplete"
    exit 1
}

read_db $database/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# copies of the database folder
set problems {}
foreach {name source} {fncc.gds final.gds fncc.v final.v} {
    if {[contents $views/$name] ne [contents $database/$source]} {
        lappend problems "$name is not $database/$source"
    }
}
if {![regexp {(^|\n)module fncc\s*\(} [contents $views/fncc.v]]} {
    lappend problems "fncc.v has no module fncc"
}
verdict copies $problems

# paths of this machine
# The sign-off helper's folder is taken from the environment constraints,
# which source it.
set roots [list [pwd] [file dirname [file normalize build/views]] $::env(PDK_ROOT)]
if {[regexp -line {^\s*source\s+(/\S+)} [contents constraints/fncc_environment.sdc] -> helper]} {
    lappend roots [file dirname $helper]
}
if {[info exists ::env(FLOW_HOME)]} {
    lappend roots $::env(FLOW_HOME)
}
set problems {}
foreach name $names {
    set text [contents $views/$name]
    foreach root [lsort -unique $roots] {
        if {[string first $root/ $text] >= 0} {
            lappend problems "$name names $root"
        }
    }
}
verdict paths $problems

# constraints without the helper
set problems {}
foreach name [lsearch -all -inline $names *.sdc] {
    set text [contents $views/$name]
    if {[regexp -line {^\s*source\s} $text]} {
        lappend problems "$name sources another file"
    }
    foreach word {at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
        if {[string first $word $text] >= 0} {
            lappend problems "$name uses $word"
        }
    }
    foreach clock {clk_core clk_ctrl} {
        if {![regexp "create_clock -name $clock " $text]} {
            lappend problems "$name does not create $clock"
        }
    }
}
verdict sdc_text $problems

# constraints timed alike
# Each mode is timed twice at each corner, once from the database and the
# constraint set with the sign-off helper and once from the delivered
# netlist, SPEF and SDC alone, as the chip times the block. Every session
# loads one corner, because with several loaded the fast corner can get the
# slow delays and hide hold misses. Worst and total slack and the times of
# every endpoint must agree, and the handed-off files must read without a
# warning. Endpoints are matched by name within each path group, because
# those of equal slack are listed in another order from the netlist than
# from the database. Tool messages are left out of the comparison, because
# the constraint set's session warns of clocks with no common period
# (STA-1010) where the other does not, with the same reports.
set typ_libs [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs]

# One session on one corner: the database with the constraint set, or the
# delivered netlist with a handed-off SDC, both on the handed-off SPEF. It
# returns the lines that the commands print and the tool's warnings and
# errors.
proc timing_session {corner design sdc commands} {
    global slow_libs typ_libs fast_libs tech_lef cell_lef sram_lefs database views
    set session [list {set_thread_count 4}]
    foreach lib [set ${corner}_libs] {
        lappend session [list read_liberty $lib]
    }
    if {$design eq "netlist"} {
        foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
            lappend session [list read_lef $lef]
        }
        lappend session [list read_verilog $views/fncc.v] {link_design fncc}
    } else {
        lappend session [list read_db $database/final.odb]
    }
    lappend session [list read_spef $views/fncc_$corner.spef] \
        {set ::clock_tree_built 1} [list read_sdc $sdc] {puts "report begin"} {*}$commands {puts "report end"}
    set handle [file tempfile script]
    puts $handle [join $session \n]
    close $handle
    set status [catch {exec openroad -no_init -exit $script 2>@1} text]
    file delete $script
    if {$status} {
        return [list {} [list "session failed: [lindex [split $text \n] end]"]]
    }
    set lines {}
    set messages {}
    set taking 0
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} {
            lappend messages $line
        } elseif {$line eq "report end"} {
            set taking 0
        } elseif {$taking && [string trim $line] ne ""} {
            lappend lines $line
        } elseif {$line eq "report begin"} {
            set taking 1
        }
    }
    return [list $lines $messages]
}

proc timing_report {corner design sdc} {
    lassign [timing_session $corner $design $sdc {
        {report_worst_slack -max -digits 4} {report_worst_slack -min -digits 4}
        {report_tns -max -digits 4} {report_tns -min -digits 4}
        {report_checks -path_delay max -group_path_count 1000000 -format end -digits 4}
        {report_checks -path_delay min -group_path_count 1000000 -format end -digits 4}
    }] lines messages
    if {[llength $lines] < 4} {
        lappend messages "no timing report"
    }
    return [list $lines $messages]
}

# The paths to each endpoint of the list, up to tie_limit of them, worst
# first. Names are looked up with each bracket as a wildcard and then
# matched in full, since the netlist escapes them and the database does not.
proc tie_report {corner design sdc keys} {
    global tie_limit
    set commands [list {proc fncc_end {name} {
        foreach object [concat [get_pins -quiet [string map {[ ? ] ?} $name]] \
            [get_ports -quiet [string map {[ ? ] ?} $name]]] {
            if {[get_full_name $object] eq $name} {
                return $object
            }
        }
        error "no pin or port $name"
    }}]
    foreach key $keys {
        set delay [expr {[string match min_delay* [lindex $key 0]] ? "min" : "max"}]
        lappend commands "report_checks -to \[fncc_end [list [lindex [lindex $key 1] 0]]\] -path_delay $delay\
            -group_path_count $tie_limit -endpoint_path_count $tie_limit -unique_paths_to_endpoint -format end -digits 4"
    }
    return [timing_session $corner $design $sdc $commands]
}

source flow/handoff_ties.tcl

foreach corner $corners {
    set problems {}
    foreach mode $modes {
        set label "$mode $corner"
        lassign [timing_report $corner database $constraints/fncc_$mode.sdc] reference reference_messages
        lassign [timing_report $corner netlist $views/fncc_${mode}_$corner.sdc] handed handed_messages
        foreach message [lsearch -all -inline -not -glob $reference_messages {\[WARNING*}] {
            lappend problems "$label: constraints: $message"
        }
        foreach message $handed_messages {
            lappend problems "$label: hand-off: $message"
        }
        if {[llength $reference] == 0 || [llength $handed] == 0} {
            continue
        }
        puts "$label: [lindex $reference 0], [lindex $reference 1] (constraints)"
        puts "$label: [lindex $handed 0], [lindex $handed 1] (hand-off)"
        foreach line [lrange $reference 0 3] other [lrange $handed 0 3] {
            if {![regexp {^(.*) (-?[\d.]+)$} $line -> text value]
                || ![regexp {^(.*) (-?[\d.]+)$} $other -> other_text other_value]
                || $text ne $other_text || ![same_times $value $other_value]} {
                lappend problems "$label: '$other' with the hand-off, '$line' with the constraints"
            }
        }
        set reference_ends [endpoints [lrange $reference 4 end]]
        set handed_ends [endpoints [lrange $handed 4 end]]
        if {[dict size $reference_ends] == 0} {
            lappend problems "$label: no endpoint in the report"
        }
        set differing {}
        set tied {}
        foreach key [lsort -unique [concat [dict keys $reference_ends] [dict keys $handed_ends]]] {
            set times [expr {[dict exists $reference_ends $key] ? [lsort [dict get $reference_ends $key]] : "none"}]
            set other [expr {[dict exists $handed_ends $key] ? [lsort [dict get $handed_ends $key]] : "none"}]
            if {[llength $times] != [llength $other]} {
                lappend differing "[lindex $key 1] in [lindex $key 0]: [join $other {, }] with the hand-off,\
                    [join $times {, }] with the constraints"
                continue
            }
            if {[llength $times] == 1 && [same_times [lindex $times 0 2] [lindex $other 0 2]]
                && ![same_times [lindex $times 0] [lindex $other 0]]} {
                # the same slack through another path: settled below
                lappend tied $key
                continue
            }
            foreach a $times b $other {
                if {![same_times $a $b]} {
                    lappend differing "[lindex $key 1] in [lindex $key 0]: $b with the hand-off, $a with the constraints"
                    break
                }
            }
        }
        if {[llength $tied]} {
            puts "$label: [llength $tied] endpoints have the same slack through other paths, their paths compared"
            lassign [tie_report $corner database $constraints/fncc_$mode.sdc $tied] reference reference_messages
            lassign [tie_report $corner netlist $views/fncc_${mode}_$corner.sdc $tied] handed handed_messages
            foreach message [concat [lsearch -all -inline -not -glob $reference_messages {\[WARNING*}] $handed_messages] {
                lappend differing "paths of tied endpoints: $message"
            }
            set reference_ties [endpoints $reference]
            set handed_ties [endpoints $handed]
            foreach key $tied {
                set problem [tie_problem \
                    [expr {[dict exists $reference_ties $key] ? [dict get $reference_ties $key] : {}}] \
                    [expr {[dict exists $handed_ties $key] ? [dict get $handed_ties $key] : {}}]]
                if {$problem ne ""} {
                    lappend differing "[lindex $key 1] in [lindex $key 0]: $problem"
                }
            }
        }
        if {[llength $differing]} {
            lappend problems "$label: [llength $differing] endpoints differ, the first [lindex $differing 0]"
        }
    }
    verdict "sdc_timing $corner" $problems
}

# abstract of the L
set text [contents $views/fncc.lef]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set pin ""
set layer ""
set in_obs 0
set shapes [dict create]
set uses [dict create]
set directions [dict create]
set blocked [dict create]
set overlap {}
set size {}
foreach line [split $text \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set pin [lindex $words 1]
            dict set shapes $pin {}
        }
        USE {
            if {$pin ne ""} {
                dict set uses $pin [lindex $words 1]
            }
        }
        DIRECTION {
            if {$pin ne ""} {
                dict set directions $pin [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
            } elseif {$in_obs} {
                dict lappend blocked $layer [lrange $words 1 4]
            }
        }
        POLYGON {
            if {$in_obs && $layer eq "OVERLAP"} {
                set overlap [lrange $words 1 end]
            }
        }
        OBS {
            set in_obs 1
        }
        END {
            if {[llength $words] == 2 && [lindex $words 1] eq $pin} {
                set pin ""
            } elseif {[llength $words] == 1 && $in_obs} {
                set in_obs 0
            }
        }
    }
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.0015}]
}

# a pin lies inside the L with one side on the outline
proc on_outline {x1 y1 x2 y2} {
    global width height
    set half_width [expr {$width / 2}]
    set half_height [expr {$height / 2}]
    if {$x1 < -0.001 || $y1 < -0.001 || $x2 > $width + 0.001 || $y2 > $height + 0.001
        || ($x2 > $half_width + 0.001 && $y2 > $half_height + 0.001)} {
        return 0
    }
    return [expr {[near $x1 0] || [near $y1 0] || ([near $x2 $width] && $y2 <= $half_height + 0.001)
        || ([near $y2 $height] && $x2 <= $half_width + 0.001)
        || ([near $x2 $half_width] && $y1 >= $half_height - 0.001)
        || ([near $y2 $half_height] && $x1 >= $half_width - 0.001)}]
}

set problems {}
if {![regexp {(^|\n)MACRO fncc\n} $text] || ![regexp {CLASS BLOCK ;} $text]} {
    lappend problems "no block macro fncc"
}
if {[llength $size] != 2 || ![near [lindex $size 0] $width] || ![near [lindex $size 1] $height]} {
    lappend problems "size is '$size', the die is $width by $height"
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![dict exists $shapes $name]} {
        lappend problems "$name has no pin"
        continue
    }
    set lef_shapes [dict get $shapes $name]
    if {![dict exists $directions $name] || [dict get $directions $name] ne [$term getIoType]} {
        lappend problems "$name is not DIRECTION [$term getIoType]"
    }
    if {[$term getSigType] in {POWER GROUND}} {
        if {![dict exists $uses $name] || [dict get $uses $name] ne [$term getSigType]} {
            lappend problems "$name is not USE [$term getSigType]"
        }
        set straps 0
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr straps
                }
            }
        }
        set layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
        if {$layers ne "TopMetal1"} {
            lappend problems "$name has pin shapes on '$layers', not on TopMetal1 alone"
        } elseif {[llength $lef_shapes] != $straps} {
            lappend problems "$name has [llength $lef_shapes] TopMetal1 pin shapes, the database $straps"
        }
        continue
    }
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
    }
    if {[llength $boxes] != [llength $lef_shapes]} {
        lappend problems "$name has [llength $lef_shapes] shapes, the database [llength $boxes]"
        continue
    }
    foreach box $boxes shape $lef_shapes {
        set same [expr {[lindex $box 0] eq [lindex $shape 0]}]
        foreach a [lrange $box 1 4] b [lrange $shape 1 4] {
            set same [expr {$same && [near $a $b]}]
        }
        if {!$same} {
            lappend problems "$name is '$shape', the database '$box'"
        } elseif {![on_outline {*}[lrange $shape 1 4]]} {
            lappend problems "$name at ([lindex $shape 1], [lindex $shape 2]) is not on the outline"
        }
    }
}
foreach name [dict keys $shapes] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend problems "$name is no port of the database"
    }
}

# obstructions over the L only, the notch and TopMetal2 free
set corners_lef {}
foreach {x y} $overlap {
    lappend corners_lef [list [format %.3f $x] [format %.3f $y]]
}
set corners_die {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend corners_die [list [format %.3f [expr {double([$point getX]) / $dbu}]] \
        [format %.3f [expr {double([$point getY]) / $dbu}]]]
}
if {[lsort -unique $corners_lef] ne [lsort -unique $corners_die]} {
    lappend problems "OVERLAP polygon is '$overlap'"
}
set l_area [expr {0.75 * $width * $height}]
set layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
foreach layer [lsort -unique [concat $layers [dict keys $blocked]]] {
    if {$layer ni $layers} {
        lappend problems "$layer is obstructed"
        continue
    }
    if {![dict exists $blocked $layer]} {
        lappend problems "$layer is not obstructed"
        continue
    }
    set area 0.0
    foreach rect [dict get $blocked $layer] {
        lassign $rect x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
        if {$x2 > $width / 2 + 0.001 && $y2 > $height / 2 + 0.001} {
            lappend problems "$layer obstruction $rect reaches into the notch"
        }
    }
    if {abs($area - $l_area) > 0.01} {
        lappend problems [format "%s obstructions cover %.1f um2, the L %.1f um2" $layer $area $l_area]
    }
}
verdict abstract $problems

# timing models, one corner each
set problems {}
set means {}
set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [regsub {\[\d+\]$} [$term getName] ""]
    }
}
foreach corner $corners {
    set text [contents $views/fncc_$corner.lib]
    switch $corner {
        slow {set kit_lib [lindex $slow_libs 0]}
        typ {set kit_lib [lindex $typ_libs 0]}
        fast {set kit_lib [lindex $fast_libs 0]}
    }
    regexp {_(\d+)p(\d+)V_} [file tail $kit_lib] -> volts fraction
    if {![regexp "library \\(fncc_$corner\\)" $text] || ![regexp {cell \("fncc"\)} $text]} {
        lappend problems "fncc_$corner.lib is not library fncc_$corner with cell fncc"
    }
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage] || abs($voltage - "$volts.$fraction") > 0.001} {
        lappend problems "fncc_$corner.lib is not at $volts.$fraction V"
    }
    foreach port [lsort -unique $ports] {
        if {[string first "pin(\"$port\")" $text] < 0 && [string first "bus(\"$port\")" $text] < 0} {
            lappend problems "fncc_$corner.lib has no pin $port"
        }
    }
    set total 0.0
    set count 0
    foreach {whole values} [regexp -all -inline {values\(([^)]*)\)} $text] {
        foreach value [split [string map {\" "" \\ "" \n ""} $values] ,] {
            set total [expr {$total + abs([string trim $value])}]
            incr count
        }
    }
    lappend means [expr {$count ? $total / $count : 0.0}]
}
lassign $means slow_mean typ_mean fast_mean
puts [format "mean table value %.4f / %.4f / %.4f at slow / typ / fast" $slow_mean $typ_mean $fast_mean]
if {!($fast_mean < $typ_mean && $typ_mean < $slow_mean)} {
    lappend problems "table values do not grow from fast to typical to slow"
}
verdict models $problems

# parasitics, one corner each
set problems {}
set totals {}
set counts {}
foreach corner $corners {
    set text [contents $views/fncc_$corner.spef]
    if {![regexp {\*DESIGN "fncc"} $text]} {
        lappend problems "fncc_$corner.spef is not for fncc"
    }
    set total 0.0
    set count 0
    foreach {whole net capacitance} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)} $text] {
        set total [expr {$total + $capacitance}]
        incr count
    }
    lappend totals $total
    lappend counts $count
}
lassign $totals slow_total typ_total fast_total
puts [format "net capacitance %.1f / %.1f / %.1f pF on %s nets at slow / typ / fast" \
    $slow_total $typ_total $fast_total [join $counts " / "]]
if {[llength [lsort -unique $counts]] != 1 || [lindex $counts 0] == 0} {
    lappend problems "the corners annotate [join $counts {, }] nets"
}
if {!($fast_total < $typ_total && $typ_total < $slow_total)} {
    lappend problems "capacitance does not grow from fast to typical to slow"
}
verdict parasitics $problems

if {$failures} {
    puts "handoff_check: $failures checks failed"
    exit 1
}
puts "handoff_check: all checks passed"
