# wire estimate before routing
# Per micron of Steiner length at placement, in kOhm and pF, from the first
# route's extracted slow-corner parasitics (scripts/wire_rc.tcl, recorded in
# runs/wire_estimate.rst). The LEF's Metal3 and Metal5 values gave about half
# the capacitance, and every repair before routing was sized for that.
set wire_res 2.0e-3
set wire_cap 1.86e-4
set clock_wire_res 2.0e-3
set clock_wire_cap 1.76e-4
set_wire_rc -signal -resistance $wire_res -capacitance $wire_cap
set_wire_rc -clock -resistance $clock_wire_res -capacitance $clock_wire_cap
