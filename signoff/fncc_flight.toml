include = "signoff/fncc.limits.toml"
design = "design.json"

# 45,000 cells and nine SRAMs on a 3 mm outline: every tool gets four times its time-out
patience = 4

# the flight database and its start, the base routed database
[vars]
out = "build/flight"
base = "build/flow"

[files]
synth = "$base/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/flight/fncc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flight/fncc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/flight/fncc_mbist.sdc"]

# flight stepping: 60 ps of hold uncertainty at both corners
[[timing.clock]]
name = "clk_core"
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "clk_ctrl"
uncertainty_ns = [0.06, 0.25]

# The grid's TopMetal1 is held here. Its Metal5 straps share the layer with
# signal routing, so scripts/grid_compare.tcl compares them.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1"]
reason = "flight stepping ECO on the base routed database: cells are added and resized, the clock tree, macros, pins and grid stay"

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, the ports stand in the RTL"

# control and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_control_regs.cfg_req", "u_control_regs.cfg_ack", "u_control_regs.status_req", "u_control_regs.status_ack"]
reason = "four-phase request and acknowledge between clk_ctrl and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.cfg_hold_data"]
reason = "configuration word held without reset while the request is up; the core loads it under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_regs.status_hold_tiles", "u_control_regs.status_hold_flags", "u_control_regs.status_hold_events"]
reason = "status word held while the request is up; the control domain loads it under its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "core reset port, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
modes = ["func", "mbist"]
reason = "control reset port, asserted asynchronously and released through reset_sync"

# record and template formats
[[allow]]
what = "constant_output"
names = ["res_data[63]", "res_data[62]", "res_data[55]", "res_data[54]", "res_data[53]", "res_data[52]", "res_data[51]", "res_data[50]"]
reason = "the record formats keep bits 55:50 at zero and use kind codes 1 to 3, so bits 63:62 are always zero"

[[allow]]
what = "unread_input"
names = ["tpl_data[9]", "tpl_data[10]", "tpl_data[11]", "tpl_data[12]", "tpl_data[13]", "tpl_data[14]", "tpl_data[25]", "tpl_data[26]", "tpl_data[27]", "tpl_data[28]", "tpl_data[29]", "tpl_data[30]"]
reason = "bits 14:9 of each template half are reserved and must be sent as zero"

# ECO size: instances moved, of those placed
[[goal]]
figure = "moved_pct"
value = "100 * cells_moved / placed_cells"
max = 3.0

# workload power at the typical corner, 10% below release 1.0's 78.4 mW
[[goal]]
figure = "power_mw"
max = 70.5

# the extra rules run on one core for over an hour at this size; a release
# leaves them out too
[decks]
extra_rules = false
