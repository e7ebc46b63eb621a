source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $threads

read_db $out/spares.odb
foreach lib $slow_libs {
    read_liberty $lib
}

# Memory test mode times every functional path and also those from bist_en,
# which functional mode holds constant.
read_sdc constraints/fncc_mbist.sdc
set block [ord::get_db_block]

# The placer does not keep cells out of the notch, and pulls the test bus
# registers, which reach all nine SRAMs, up to 550 um into it. Repair puts
# buffers there too. Each cell found there is moved to the nearer of the
# notch's two inner edges before legalization.
proc leave_notch {} {
    global block
    set die [$block getDieArea]
    set notch_x [expr {[$die dx] / 2}]
    set notch_y [expr {[$die dy] / 2}]
    set moved 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $notch_x || [$box yMax] <= $notch_y || [$inst isFixed]} {
            continue
        }
        if {[$box xMax] - $notch_x < [$box yMax] - $notch_y} {
            $inst setLocation [expr {$notch_x - [$box getDX]}] [$box yMin]
        } else {
            $inst setLocation [$box xMin] [expr {$notch_y - [$box getDY]}]
        }
        incr moved
    }
    puts "moved out of the notch: $moved"
}

source flow/wire.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global placement
global_placement -density $place_density -timing_driven -skip_io
leave_notch

# clock gates beside their banks
# The placer pulls a gate toward its enable logic as much as toward the
# registers it clocks. Each gate is moved to the middle of its registers, so
# that its subtree stays short.
set gates_moved 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set x 0.0
    set y 0.0
    set registers 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] rx ry
            set x [expr {$x + $rx}]
            set y [expr {$y + $ry}]
            incr registers
        }
    }
    if {$registers == 0} {
        error "clock gate [$gate getName] drives no register"
    }
    $gate setLocation [expr {round($x / $registers)}] [expr {round($y / $registers)}]
    incr gates_moved
}
puts "clock gates placed at their banks: $gates_moved"

source flow/scan_chains.tcl

# electrical repair
# The mode pins are freed here, because nets held constant by case analysis
# get no slew repair and scan_en reaches every flop. Slew is repaired to the
# 1.0 ns of the flight stepping. buf_1 is kept out of the fanout trees, where
# chains of it cost 0.3 to 0.4 ns a level.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
unset_case_analysis [get_ports {test_mode scan_en bist_en}]
set_dont_use sg13g2_buf_1

# port buffers
# Every switching port meets a buffer first, so that the block's pins see one
# known load and drive, and the wires on either side are repaired apart. The
# scan outputs exist only after stitching, so this follows it. Inputs that
# buffer_ports passes over get one by insert_buffer. The clock ports are left
# to the tree.
buffer_ports -inputs -buffer_cell sg13g2_buf_2
buffer_ports -outputs -buffer_cell sg13g2_buf_4
proc unbuffered_ports {} {
    global block
    set found {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getName] in {clk_core clk_ctrl}
            || $net eq "NULL"} {
            continue
        }
        # an unread input, or an output held by a tie cell, never switches
        set iterms [$net getITerms]
        set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
        if {[llength $iterms] == 0 || $masters in {sg13g2_tielo sg13g2_tiehi}} {
            continue
        }
        if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [lindex $masters 0]]} {
            lappend found $term
        }
    }
    return $found
}
foreach term [unbuffered_ports] {
    if {[$term getIoType] ne "INPUT"} {
        continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$term getNet] getName]] \
        -location [list $x $y] -buffer_name "port_buf_[$term getName]"
}
set left [unbuffered_ports]
if {[llength $left]} {
    error "[llength $left] ports without a buffer: [lmap term [lrange $left 0 9] {$term getName}]"
}
puts "port buffers: every switching port has one"

# sram test buses
# The test bus registers reach SRAMs in all three banks, and repair left to
# itself built late fanout trees across the L that broke the SRAM pins' slew
# limit. Each bus bit gets one buffer per bank, placed at the centroid of
# that bank's pins in its pin channel, and repair then only has to buffer
# the trunks between the banks.
proc bank_of {inst_name} {
    foreach {pattern bank} {{u_tr[0-9]} transpose {u_(ts|ms)[0-9]} spectrum {u_en} energy} {
        if {[regexp "(^|\[./\])${pattern}(\[./\]|$)" $inst_name]} {
            return $bank
        }
    }
    error "SRAM $inst_name belongs to no bank"
}
set dbu [$block getDbUnitsPerMicron]
set bank_buffers 0
foreach net [$block getNets] {
    set loads [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![[$inst getMaster] isBlock] || ![string match A_BIST_* $pin] || $pin eq "A_BIST_CLK"
            || ![$iterm isInputSignal]} {
            continue
        }
        dict lappend loads [bank_of [$inst getName]] $iterm
    }
    if {[dict size $loads] < 2} {
        continue
    }
    set net_name [$net getName]
    dict for {bank iterms} $loads {
        set x 0.0
        set y 0.0
        set pins {}
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set count [llength $iterms]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -load_pins $pins \
            -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name "testbus_${bank}_[incr bank_buffers]"
    }
}
puts "test bus bank buffers: $bank_buffers"
if {$bank_buffers == 0} {
    error "no SRAM test bus reaches two banks"
}
estimate_parasitics -placement
set_max_transition $max_slew_ns [current_design]
repair_design -cap_margin $max_cap_margin

# A second pass is needed because the buffers that the first one adds for
# fanout can be left driving loads spread over the die, such as the SRAM test
# buses, whose pins allow only 0.595 ns.
repair_design -cap_margin $max_cap_margin

# setup repair in functional and memory test mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
leave_notch

global_connect
report_design_area
report_worst_slack -max -digits 3

write_db $out/place.odb
