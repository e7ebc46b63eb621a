# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![routed fncc](runs/second_route.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst) and the design review (design_review.rst).

## Status

Figures below come from commit 791fc6b, whose RTL, bench and flow through
placement are unchanged since, and from the runs recorded in [runs/](runs/).
The routed database of runs second_route and first_signoff was built from
an uncommitted RTL state between commits 4d00c13 and 0befe9a, one revision
before the spectrum multiplier's area rework. The block is not signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | -2.276 ns after routing (sign-off, func and mbist), +0.102 ns after detailed placement | runs first_signoff, notch_legalization |
| Hold in every mode and corner | >= 0 with 40 ps uncertainty, 60 ps in the flow | +0.042 ns after routing (sign-off) | run first_signoff |
| Tile interval | <= 4,400 cycles | 3,267 cycles | bench workload |
| Peak latency | <= 6,000 cycles | 2,892 cycles | bench workload |
| Template switch | counted in the search time | 6,089 cycles | bench workload |
| 512x512 search | < 38 ms | 27.9 ms | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 44,697 at FFT_WIDTH 16 | run word_length |
| Utilization of the L | 52% | 52.0% after placement | `scripts/check_floorplan.tcl` |
| Max transition | 1.5 ns (1.0 ns after the ECO) | 811 pins above 1.5 ns after routing, worst 3.42 ns | run first_signoff |
| Hold buffers | < 8% of cell area after the ECO | 0.56% (before the ECO) | `scripts/hold_share.tcl` on the routed database |
| Static IR drop | 3% per rail | not computed: VDD is cut in one row beside the notch | run first_signoff |
| DRC and LVS | clean | 2 NW.b1 markers; LVS open on the same VDD cut | run first_signoff |
| Line and branch coverage | 90% | 95.8% and 95.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, default draw |
| Power on the workload | reported | 77.7 mW at the typical corner | run first_signoff |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit, the testbench (eleven
runs, all passing, with mutants and coverage passing), the constraints of
the three modes, the flow through detailed placement with setup met at the
slow corner in every mode, the floorplan check and the early sign-off, and
a first pass through clock tree, routing and GDS with clean global and
detailed routing (no overflow, no router or antenna markers).

Open: the block is not signed off. After routing, sign-off reads setup at
-2.28 ns in functional and memory test modes, recovery at -1.11 ns on the
datapath reset, and 811 pins over the 1.5 ns slew limit, because every
repair before routing estimated wires at about half their extracted
capacitance (run second_route). A VDD rail is cut in the row under the
notch's south edge, so the grid, LVS and IR drop checks fail, and the kit's
deck marks two NW.b1 places. The routed database came from the back-end
scripts run by hand on an older RTL state, so equivalence against the
current RTL fails on it while the clock-tree database of the current
netlist passes. The next pass estimates wires with the extracted figure
from placement on, repairs again on extracted parasitics after routing,
mends the notch row, buffers the ports and routes the current netlist
through make. The flight-stepping ECO follows a signed-off base. The cell
count is 40% above the planned 32,000, because the word-length analysis
needs 16-bit words and the multipliers map larger than the plan assumed.
Every sign-off miss stands in signoff/pending with its figure (run
first_signoff), and surviving mutants are listed in doc/verification.rst.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench and mutant checks, and the flow through
synthesis, floorplan, power grid, scan replacement, global and detailed
placement, with the floorplan check and the early sign-off of the placed
database. It takes about 22 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make cts`, `route`, `finish`, `views` | clock tree, routing, GDS and hand-off views |
| `make model` | the bench's cases from the reference model |
| `make signoff` | the flow to GDS, the whole sign-off and the project's own checks |
| `signoff run signoff/fncc.toml` | the whole sign-off on the routed database in build/flow/ |

A stage runs again when the content of its inputs changes. The tools
needed are the installed `signoff` command (the project's sign-off, which
only SIGNOFF PASS signs off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.
