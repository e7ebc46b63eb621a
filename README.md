# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![routed fncc](runs/sixth_route.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst), the design review (design_review.rst) and what chip
integration needs (integration.rst).

## Status

Release 1.0 (tag v1.0). The RTL is frozen at commit 791fc6b (see the
specification's RTL freeze section). Both steppings are signed off:

- Base: `make` built the routed database from an empty build folder (run
  sixth_route; stages to the route at commit 65160b6, the repair round and
  GDS at commit 9819e5f, with the same inputs to every stage up to the
  route). The whole sign-off on it gave SIGNOFF PASS with its figures
  recorded (run fifth_signoff) and again with `--release` (run release_1_0,
  at commit 30da8e0).
- Flight: the flight ECO on that database (`make flight`, commit 05c36e2,
  run second_flight) signed off with `--record` except for a pending row
  that no longer matched anything, and then gave SIGNOFF PASS with
  `--release` (run release_1_0).

The release run (`make -k -j2 signoff SIGNOFF_FLAGS=--release`, 34
minutes) read the same figures as the recorded runs below and passed every
own script on both databases. From an empty build folder the base, the
flight ECO and both sign-offs take about three and a half hours on 15
cores (run release_1_0).

| Target | Specification | Base | Flight | Source |
|---|---|---|---|---|
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | +0.357 ns | +0.352 ns | runs fifth_signoff, second_flight |
| Hold in every mode and corner | >= 0 with 40 ps (base) or 60 ps (flight) uncertainty | +0.042 ns | +0.077 ns | runs fifth_signoff, second_flight |
| Recovery and removal | >= 0 | met | met | runs fifth_signoff, second_flight |
| Tile interval | <= 4,400 cycles | 3,267 cycles | the same netlist logic | bench workload, run fifth_signoff |
| Peak latency | <= 6,000 cycles | 2,892 cycles | the same | bench workload, run fifth_signoff |
| Template switch | counted in the search time | 6,089 cycles | the same | bench workload, run fifth_signoff |
| 512x512 search | < 38 ms | 27.9 ms | the same | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 44,697 at FFT_WIDTH 16, buffers and ties aside | the same | sign-off size check, run fifth_signoff |
| Die area | goal at most 4.62 mm² | 4.57 mm² (3024 x 1512 um) | the same outline (frozen) | sign-off goals, runs fifth_signoff, second_flight |
| Utilization of the L | 52% | 52.1% after detailed placement | - | `scripts/check_floorplan.tcl`, run fourth_route (the same placement in sixth_route) |
| Max transition | 1.5 ns (base), 1.0 ns (flight), and each pin's Liberty limit | met, worst 0.549 ns against 0.595 ns (A_ADDR[8] of u_ms0) | met, worst 0.539 ns against 0.595 ns (A_BIST_BM[13] of u_ms0) | runs fifth_signoff, second_flight |
| Max capacitance | Liberty limits | met, worst 55.9 fF against 64 fF | met, worst 44.0 fF against 64 fF | runs fifth_signoff, second_flight |
| Clock pin slew | 150 ps at the typical corner | 83 ps | 83 ps | runs fifth_signoff, second_flight |
| Port register skew | 0.5 ns from the port registers' mean | 0.386 ns | 0.388 ns | runs fifth_signoff, second_flight |
| Register clock skew | reported | 0.660 ns at the slow corner | 0.660 ns | runs fifth_signoff, second_flight |
| Instances moved by the ECO | at most 3% | - | 0 (201 added, 0 resized) | sign-off frozen check, run second_flight |
| Hold buffers | < 8% of cell area | 1.31% | 1.62% | `scripts/hold_share.tcl`, runs fifth_signoff, second_flight |
| Static IR drop | 3% per rail | 0.083% worst rail | 0.093% worst rail | runs fifth_signoff, second_flight |
| DRC and LVS | clean | clean (kit deck without its extra rules); LVS clean | the same | runs fifth_signoff, second_flight |
| Line and branch coverage | 90% | 95.8% and 95.8% | the same | sign-off coverage, run fifth_signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same draw | sign-off mutants, default draw, run fifth_signoff |
| Power on the workload | reported | 78.4 mW at the typical corner | 78.4 mW | runs fifth_signoff, second_flight |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit (frozen), the
testbench (eleven runs, all passing, with mutants and coverage passing),
the constraints of the three modes and of the flight stepping, and the flow
from synthesis to GDS through `make`, with scan chains, port buffers, a
planned buffer per SRAM bank on the test buses, a clock tree with repeaters
on long branches and SRAM branches tapped beside their tap's driver, one
incremental repair round on extracted parasitics that also buffers every
net left near its slew or capacitance limit at its driver, and routing with
no overflow, no router markers and no antenna violations. The flight ECO
(`make flight`) adds 201 cells, resizes and moves none, and keeps ports,
pins, outline, clock tree, logic and the TopMetal1 grid unchanged; the own
grid comparison finds Metal5 unchanged too. The own scripts (scan shift,
four-state reset, hold share, clock tree, and for the flight the grid
comparison) pass on both databases. The hand-off views of both databases
are built by `make handoff` and `make handoff-flight` and pass their check
(run handoff). signoff/pending has no rows left and is removed.

Open: nothing stands between either database and SIGNOFF PASS. What rests
on estimates is listed in the integration chapter: the kit's SRAM models,
extraction with nominal rules scaled by 1.12 and 0.88, a workload run
without cell delays for power and static IR drop only, DRC without the
kit's extra rules (left out at this size), and no chip-level timing
against the port budgets. Hold keeps 42 ps over the base uncertainty
rather than the 60 ps that the plan asked as flight headroom, because the
second repair round after routing stopped with RSZ-0074 and was dropped
(run fifth_route); the flight ECO made up the difference with 121 hold
buffers. The cell count is 40% above the planned 32,000, because the
word-length analysis needs 16-bit words and the multipliers map larger
than the plan assumed. The own checks of both databases write under
build/owncheck by the same file name, so `make signoff` with more than two
jobs could let them overwrite each other's files (run release_1_0).
Surviving mutants are listed in doc/verification.rst.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks, and the flow through
synthesis, floorplan, power grid, scan replacement, global and detailed
placement, with the floorplan check and the early sign-off of the placed
database. It took 15 minutes on 15 cores on a clean clone of commit
78848b0 with an empty HOME.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make cts`, `route`, `eco`, `finish`, `views` | clock tree, routing, one incremental repair round on extracted parasitics, GDS and views |
| `make flight` | the flight-stepping ECO on the base routed database, into build/flight/ |
| `make handoff`, `make handoff-flight` | hand-off views of the base and flight databases, into build/handoff/ |
| `make image-final` | the layout picture of the routed database |
| `make model` | the bench's cases from the reference model |
| `make -k -j2 signoff` | both databases to GDS, the whole sign-off of each (side by side) and the project's own checks on each; `SIGNOFF_FLAGS=--release` for the release run, `--record` to renew runs/signoff.csv |
| `signoff run signoff/fncc.toml` | the whole sign-off on the routed database in build/flow/ |

A stage runs again when the content of its inputs changes. The tools
needed are the installed `signoff` command (the project's sign-off, which
only SIGNOFF PASS signs off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.
