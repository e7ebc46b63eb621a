# Endpoint comparison of the hand-off check (flow/handoff_check.tcl). It is
# a file of its own so that the decision on tied endpoints can be run on
# made-up report lines (runs/handoff.rst).

# {group endpoint} -> required, actual and slack of every endpoint line, in
# the order of the report
proc endpoints {lines} {
    set found [dict create]
    set group ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 1] eq "group"} {
            set group [join $words]
        } elseif {[lindex $words end] in {(MET) (VIOLATED)} && [llength $words] >= 5} {
            set times [lrange $words end-3 end-1]
            if {![string is double -strict [lindex $times 0]] || ![string is double -strict [lindex $times 1]]
                || ![string is double -strict [lindex $times 2]]} {
                continue
            }
            dict lappend found [list $group [join [lrange $words 0 end-4]]] $times
        }
    }
    return $found
}

# write_sdc and the reports keep four decimals, so rounding alone can move a
# time by 0.1 ps
proc same_times {a b} {
    if {[llength $a] != [llength $b]} {
        return 0
    }
    foreach x $a y $b {
        if {abs($x - $y) > 0.00025} {
            return 0
        }
    }
    return 1
}

# Where two paths to an endpoint have the same slack to the last printed
# digit, the timer reports either one as the endpoint's worst, and it does
# not pick the same one from the netlist as from the database, nor from one
# run to the next (two paths into u_col_fft.feed_pos[8] in shift mode at the
# fast corner, runs handoff and release_1_2). Such an endpoint is compared on
# all its paths at the worst slack: the two sides must list the same tied
# paths, each with the same required and actual time. A list that is tied
# to its end may hide further tied paths, so it fails as undecided. Each
# argument is one side's paths to the endpoint, worst first, as endpoints
# returns them; the result is empty when they agree.
set tie_limit 20
proc tie_problem {reference handed} {
    global tie_limit
    set ties {}
    foreach side {reference handed} label {constraints hand-off} {
        set paths [set $side]
        if {[llength $paths] == 0} {
            return "no path listed with the $label"
        }
        set worst [lindex $paths 0 2]
        set tie {}
        foreach path $paths {
            if {[same_times [lindex $path 2] $worst]} {
                lappend tie $path
            }
        }
        if {[llength $tie] == [llength $paths] && [llength $paths] >= $tie_limit} {
            return "undecided: all $tie_limit paths listed with the $label have the slack $worst"
        }
        lappend ties [lsort -real -index 0 [lsort -real -index 1 $tie]]
    }
    lassign $ties reference_tie handed_tie
    if {[llength $reference_tie] != [llength $handed_tie]} {
        return "[llength $handed_tie] paths at the worst slack with the hand-off,\
            [llength $reference_tie] with the constraints"
    }
    foreach a $reference_tie b $handed_tie {
        if {![same_times $a $b]} {
            return "a path at the worst slack is $b with the hand-off, $a with the constraints"
        }
    }
    return ""
}
