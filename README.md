# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![placed fncc](runs/notch_legalization.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst) and the design review (design_review.rst).

## Status

Figures below come from commit 791fc6b unless a run is named; runs are
recorded in [runs/](runs/).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | +0.102 ns after detailed placement (func and mbist), +4.711 ns (shift) | `make ci-flow`, run notch_legalization |
| Hold at the fast corner | >= 0 with 40 ps uncertainty, 60 ps in the flow | +0.060 ns after the clock tree | run clock_tree (previous netlist revision) |
| Tile interval | <= 4,400 cycles | 3,267 cycles | bench workload |
| Peak latency | <= 6,000 cycles | 2,892 cycles | bench workload |
| Template switch | counted in the search time | 6,089 cycles | bench workload |
| 512x512 search | < 38 ms | 27.9 ms | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 44,697 at FFT_WIDTH 16 | run word_length |
| Utilization of the L | 52% | 52.0% | `scripts/check_floorplan.tcl` |
| Max transition | 1.5 ns (1.0 ns after the ECO) | repaired to 1.0 ns in the flow | not yet measured by signoff |
| Hold buffers | < 8% of cell area after the ECO | 0.56% | `scripts/hold_share.tcl` on the clock-tree database |
| Static IR drop | 3% per rail | not measured | |
| DRC and LVS | clean | not run | |
| Line and branch coverage | 90% | 95.8% and 95.8% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, default draw |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit, the testbench (eleven
runs, all passing, mutants and coverage passing), the constraints of the
three modes, and the flow through detailed placement with setup met at the
slow corner in every mode, the floorplan check and the early sign-off.

Open: the block is not signed off. The clock tree, routing, GDS and the
whole sign-off run in every mode are the next work, and the flight-stepping
ECO follows them. The cell count is 40% above the planned 32,000, because
the word-length analysis needs 16-bit words and the multipliers map larger
than the plan assumed. Known misses and weaknesses are listed in
doc/verification.rst (surviving mutants) and signoff/pending.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench and mutant checks, and the flow through
synthesis, floorplan, power grid, scan replacement, global and detailed
placement, with the floorplan check and the early sign-off of the placed
database. It takes about 20 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make cts`, `route`, `finish`, `views` | clock tree, routing, GDS and hand-off views |
| `make model` | the bench's cases from the reference model |
| `signoff run signoff/fncc.toml` | the whole sign-off on the routed database |

A stage runs again when the content of its inputs changes. The tools
needed are the installed `signoff` command (the project's sign-off, which
only SIGNOFF PASS signs off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.
