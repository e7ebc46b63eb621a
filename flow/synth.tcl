yosys -import
source flow/config.tcl

set out $::env(FLOW_OUT)
set width $::env(FFT_WIDTH)
file mkdir $out/synth $out/reports

foreach lib $slow_libs {
    read_liberty -lib $lib
}
read_slang --std 1364-2005 --top $top -G FFT_WIDTH=$width {*}$::env(RTL)
hierarchy -check -top $top

synth -top $top -flatten -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

# clock gating by register bank
# Each bank of eight or more enable flip-flops on clk_core or clk_ctrl gets a
# clock gate that takes the bank's own enable in place of its recirculating
# mux. The gate's test enable is test_mode, so that shift and capture clock
# every flip-flop. The FFT engines' registers already sit behind their own.
read_verilog -overwrite rtl/clock_gate.v
clockgate -pos clock_gate enable:clk:gated_clk -min_net_size 8
write_json $out/synth/gated.json
exec python3 flow/clock_gates.py $out/synth/gated.json $out/synth/clock_gates.ys $out/reports/clock_gates.txt
script $out/synth/clock_gates.ys
flatten
opt_clean -purge
hierarchy -top $top

# flops and logic
set liberty [lindex $slow_libs 0]
set exclude {}
foreach cell $dont_use {
    lappend exclude -dont_use $cell
}
dfflibmap -liberty $liberty {*}$exclude
opt
setundef -zero

# abc maps for delay against the core period and leaves buffering to the resizer
set script $out/synth/abc.script
set handle [open $script w]
puts $handle "strash\nifraig\ndch -f\nmap -D $clock_period_ps -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set constr $out/synth/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $driver_cell\nset_load $abc_load_ff"
close $handle
abc -script $script -liberty $liberty {*}$exclude -constr $constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert

tee -o $out/reports/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cells without buffers and ties
set cells 0
set area 0.0
set handle [open $out/reports/synth_stat.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(sg13g2_\S+)$} $line -> count cell_area cell]} {
        if {[regexp {^sg13g2_(buf|tie)} $cell]} {
            set area [expr {$area - $cell_area}]
        } else {
            incr cells $count
        }
    }
    regexp {Chip area for module '\\\S+': ([0-9.]+)} $line -> total
}
close $handle
set area [expr {$area + $total}]
set summary [format "FFT_WIDTH %s: %d cells, %.0f um2 without buffers and ties" $width $cells $area]
puts $summary
set handle [open $out/reports/synth_cells.txt w]
puts $handle $summary
close $handle
