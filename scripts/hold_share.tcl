if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL input: no database given in CHECK_DB"
    puts "hold_share: FAIL"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell areas
# Hold buffers are the instances that repair_timing -hold names hold<N>.
# Fill, decap and antenna cells carry no logic and stay out of the total.
set limit_pct 8.0
set total 0.0
set hold 0.0
set hold_count 0
set other_delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold [expr {$hold + $area}]
        incr hold_count
    } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        incr other_delay_cells
    }
}

puts [format "%s: %d hold buffers, %.1f of %.1f um2 standard-cell area" $::env(CHECK_DB) \
    $hold_count $hold $total]
if {$other_delay_cells} {
    puts "note: $other_delay_cells delay cells not named hold<N> are not counted"
}
if {$hold_count == 0} {
    puts "FAIL no instance named hold<N>, so hold buffers cannot be told apart"
    puts "hold_share: FAIL"
    exit 1
}
set share [expr {100.0 * $hold / $total}]
if {$share > $limit_pct} {
    puts [format "hold_share: FAIL, %.2f%% is above %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "hold_share: PASS, %.2f%% is within %.0f%%" $share $limit_pct]
