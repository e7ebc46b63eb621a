# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![routed fncc](runs/close_route.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst) and the design review (design_review.rst).

## Status

The RTL is frozen at commit 791fc6b (see the specification's RTL freeze
section). Figures below come from the flow and sign-off runs of commit
fb15b0f (the routed database built by `make finish` from that commit,
runs third_route, route_repair and close_route) and the whole sign-off run
second_signoff on it. The block is not signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | +0.296 ns (sign-off, worst of every mode and corner) | run second_signoff |
| Hold in every mode and corner | >= 0 with 40 ps uncertainty, 60 ps in the flow | +0.054 ns (sign-off) | run second_signoff |
| Recovery and removal | >= 0 | met in every mode and corner | run second_signoff |
| Tile interval | <= 4,400 cycles | 3,267 cycles | bench workload |
| Peak latency | <= 6,000 cycles | 2,892 cycles | bench workload |
| Template switch | counted in the search time | 6,089 cycles | bench workload |
| 512x512 search | < 38 ms | 27.9 ms | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 44,697 at FFT_WIDTH 16, buffers and ties aside | sign-off size check, run second_signoff |
| Utilization of the L | 52% | 53.6% after detailed placement | `scripts/check_floorplan.tcl`, run third_route |
| Max transition | 1.5 ns, and each SRAM pin's own limit (1.0 ns after the ECO) | 50 pins over at the slow corner, worst an SRAM test-bus input at 2.18 ns against its 0.595 ns | run second_signoff |
| Max capacitance | Liberty limits | 3 pins over at the slow corner, worst 312 fF against 300 fF and an SRAM read data pin at 73 fF against 64 fF | run second_signoff |
| Clock pin slew | 150 ps at the typical corner | 210 ps at 4 of 7,170 clock pins | run second_signoff |
| Hold buffers | < 8% of cell area after the ECO | 1.55% (before the ECO) | `scripts/hold_share.tcl` on the routed database |
| Static IR drop | 3% per rail | 0.106% on VDD, 0.084% on VSS | run second_signoff |
| DRC and LVS | clean | clean (kit deck without its extra rules); LVS clean | run second_signoff |
| Line and branch coverage | 90% | 95.8% and 95.8% | sign-off coverage, run second_signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants, default draw, run second_signoff |
| Power on the workload | reported | 78.9 mW at the typical corner | run second_signoff |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit (frozen), the
testbench (eleven runs, all passing, with mutants and coverage passing),
the constraints of the three modes, and the flow from synthesis to GDS
through `make`, with scan chains, port buffers, clock tree, two repair
rounds on extracted parasitics and routing with no overflow, no router
markers and no antenna violations. On that database sign-off passes
equivalence, RTL-to-layout, structure, crossings, gate-level simulation,
setup, hold, recovery and removal in every mode and corner, the power grid
and IR drop, LVS, DRC, routing, antennas, placement, macros and power. The
scan shift, four-state reset, hold-share and clock-tree scripts pass on it
(runs/own_checks.rst).

Open: the block is not signed off. Slew and capacitance fail at the pins in
signoff/pending: the worst are the SRAM test-bus inputs, because the second
repair round after routing buffered new nets that OpenROAD timed with no
wire (run close_route). Four register clock pins see 210 ps at the
typical corner against 150 ps, where the tree hangs them on a 1.2 mm upper
branch. The record of main figures (runs/signoff.csv) is written again from
this run. The next pass repairs slew after routing on the placement
estimate, which matches extraction, keeps the extracted parasitics for
setup and hold only, and bars `sg13g2_buf_1` in every repair, as placement
already does (the worst net is driven by one). The flight-stepping ECO follows a signed-off base. The
cell count is 40% above the planned 32,000, because the word-length
analysis needs 16-bit words and the multipliers map larger than the plan
assumed. The clock tree spreads register latency over 0.84 ns at the slow
corner, which the timing absorbs but which costs setup on some paths.
Surviving mutants are listed in doc/verification.rst. The detailed-route,
antenna and extraction steps are written out three times (route.tcl,
eco.tcl, close.tcl); they go into one sourced script when the repair after
routing is reworked, since any edit reruns those stages.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow through
synthesis, floorplan, power grid, scan replacement, global and detailed
placement, with the floorplan check and the early sign-off of the placed
database. It took 15 minutes on 15 cores on a clean clone of commit
c5df932 with an empty HOME.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make cts`, `route`, `eco`, `close`, `finish`, `views` | clock tree, routing, two repair rounds on extracted parasitics, GDS and hand-off views |
| `make image-final` | the layout picture of the routed database |
| `make model` | the bench's cases from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `signoff run signoff/fncc.toml` | the whole sign-off on the routed database in build/flow/ |

A stage runs again when the content of its inputs changes. The tools
needed are the installed `signoff` command (the project's sign-off, which
only SIGNOFF PASS signs off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.
