# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![routed fncc](runs/seventh_route.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst), the design review (design_review.rst) and what chip
integration needs (integration.rst).

## Status

Release 1.2 makes the base the tapeout database with spare cells designed
in, and adds revision 2 of the flight part, made in metal only. The base
carries 84 clusters of spares (1,344 cells, 168 scan flip-flops, 23,166 um²,
2.4% of the cell area), so that every point of the standard-cell area lies
within 143 um of one. They raise utilization at detailed placement from
51.2% to 51.8% and cost about 0.3 uW of leakage, and being off the clock
tree they cost no clock power. The clock tree no longer lets the builder pad
every bank with delay buffers: each clock gate taps the register tree ahead
of its leaf instead, which removed 74 sg13g2_buf_16 and 705 of the base's
1,596 hold buffers (run clock_balance). Revision 2 sets a frame flag in bit
55 of a tile record whose map_last was misframed and reads ID 0x464E4302
(Revision 2 in the interface chapter). It takes 39 spares on the flight
database and changes no cell. The RTL of the base and flight stays frozen,
and revision 2's RTL, model and bench changes are patches in eco/.

- Base (run ninth_route, commit ad089d6): SIGNOFF PASS with `--record`,
  own checks passing.
- Flight (run fourth_flight): SIGNOFF PASS with `--record`.
- Flight revision 2 (run flight_rev2): `make flight-b` took 39 spares and
  routed 78 nets again, and its sign-off with `--record` gave SIGNOFF PASS
  with no cell added, removed, moved or resized.
- Release run: `make -k -j3 signoff SIGNOFF_FLAGS=--release` from a clean
  checkout had not finished when these figures were written (run
  release_1_2).

Release 1.1 is commit 76c59ec, whose flow, constraints and sign-off
configuration are those of commit 1d219c9; its figures are in that
commit's README and in runs release_1_1, sixth_signoff and third_flight.
Release 1.0 is commit 2f66f89.

| Target | Specification | Base | Flight | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | at most 70.5 mW (release 1.0: 78.4 mW) | 63.96 mW | 64.01 mW | runs release_1_1, sixth_signoff, third_flight, power_breakdown_1_1 |
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | +0.229 ns | +0.300 ns | runs release_1_1, sixth_signoff, third_flight |
| Hold in every mode and corner | >= 0 with 40 ps (base) or 60 ps (flight) uncertainty | +0.105 ns | +0.108 ns | runs release_1_1, sixth_signoff, third_flight |
| Recovery and removal | >= 0 | met | met | runs sixth_signoff, third_flight |
| Tile interval | <= 4,400 cycles | 3,267 cycles | the same netlist logic | bench workload, run sixth_signoff |
| Peak latency | <= 6,000 cycles | 2,892 cycles | the same | bench workload, run sixth_signoff |
| Template switch | counted in the search time | 6,089 cycles | the same | bench workload, run sixth_signoff |
| 512x512 search | < 38 ms | 27.9 ms | the same | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 41,510 at FFT_WIDTH 16, buffers and ties aside | the same | sign-off size check, run sixth_signoff |
| Die area | goal at most 4.62 mm² | 4.57 mm² (3024 x 1512 um) | the same outline (frozen) | sign-off goals, runs sixth_signoff, third_flight |
| Utilization of the L | 52% within one point | 51.2% after detailed placement | - | `scripts/check_floorplan.tcl`, run seventh_route |
| Max transition | 1.5 ns (base), 1.0 ns (flight), and each pin's Liberty limit | met, worst 0.552 ns against 0.595 ns (A_BIST_BM[5] of u_ts1) | met, worst 0.555 ns against 0.595 ns (A_BIST_BM[25] of u_ms1) | runs sixth_signoff, third_flight |
| Max capacitance | Liberty limits | met, worst 42.7 fF against 64 fF | met, worst 42.7 fF against 64 fF | runs sixth_signoff, third_flight |
| Clock pin slew | 150 ps at the typical corner | 95 ps | 95 ps | runs sixth_signoff, third_flight |
| Port register skew | 0.5 ns from the port registers' mean | 0.289 ns | 0.290 ns | runs sixth_signoff, third_flight |
| Register clock skew | reported | 0.548 ns at the slow corner | 0.549 ns | runs sixth_signoff, third_flight |
| Clock gate enables | setup >= 0 at the slow corner | +1.087 ns at clock tree synthesis | - | `scripts/gate_timing.tcl`, run seventh_route |
| Instances moved by the ECO | at most 3% | - | 1 of 58,367 (241 added, 1 removed, 2 resized) | sign-off frozen check, run third_flight |
| Hold buffers | < 8% of cell area | 2.59% | 2.97% | `scripts/hold_share.tcl`, runs sixth_signoff, third_flight |
| Static IR drop | 3% per rail | 0.100% worst rail | 0.100% worst rail | runs sixth_signoff, third_flight |
| DRC and LVS | clean | clean (kit deck without its extra rules); LVS clean | the same | runs sixth_signoff, third_flight |
| Line and branch coverage | 90% | 95.8% and 95.8% | the same | sign-off coverage, run sixth_signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same draw | sign-off mutants, default draw, run sixth_signoff |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit (frozen at commit
36af86e), the testbench (eleven runs, all passing, locked with its cases),
the constraints of the three modes and of the flight stepping, and the
flow from synthesis to GDS through `make`, with clock gating by register
bank, scan chains, port buffers, a planned buffer per SRAM bank on the test
buses, a clock tree with buf_4 leaves, repeaters on long branches and SRAM
branches tapped ahead of every gate, one incremental repair round on
extracted parasitics, a close stage that buffers the nets that the round's
own route left near a limit, and routing with no overflow, no router
markers and no antenna violations. The flight ECO (`make flight`) keeps
ports, pins, outline, clock tree, logic and the TopMetal1 grid unchanged.
The own scripts (scan shift through every chain, four-state reset, hold
share, clock tree, and for the flight the grid comparison) pass on both
databases, and each database's own checks write to a folder of their own.
The clock gate timing script passes on the base's clock tree database. The hand-off views of both databases are built
by `make handoff` and `make handoff-flight`, with one SDC per mode and
corner, and pass their check at the slow, typical and fast corners (run
handoff). The power breakdown before and after is in runs
power_breakdown_1_0 and power_breakdown_1_1.

Open: no target and no sign-off item is pending. signoff/pending holds one
row of the project's own, which sign-off does not judge: the mutant that holds the normalizer's ``offset``
high survives every bench run, and ``offset`` is now also the enable of a
clock gate on 40 flip-flops, so that enable's extra loads are shown wrong
by no test. The bench is locked for this release. What rests on
estimates is listed in the integration chapter: the kit's SRAM models,
extraction with nominal rules scaled by 1.12 and 0.88, a workload run without cell delays for power and static IR
drop only, DRC without the kit's extra rules (left out at this size), and
no chip-level timing against the port budgets. With ``test_mode`` as every
gate's test enable, a stuck-at fault on a bank's load condition is not
observable by scan (review finding P8). The close stage repeats about 40
lines of the repair round's routing steps rather than sharing them, so that
the repair round's inputs, and with them its database, stayed as built. The
cell count is 30% above the planned 32,000, because the word-length
analysis needs 16-bit words and the multipliers map larger than the plan
assumed. Surviving mutants are listed in doc/verification.rst.

Found in release 1.1 and left for a later release (runs transpose_clock
and flight_hold_window): the tree builder's latency balancing inserts 74
delay buffers (sg13g2_buf_16), which draw 1.61 mW of the workload's 63.96
(6 and 0.14 mW in release 1.0); ten of them in one chain feed only two
transpose gates of 34 flip-flops. The flight ECO adds 237
hold buffers, because its hold margin lies 20 ps above the base repair's
and so takes again the endpoints that the base's repair left near its
margin (248 under 0.1 ns), and the base's hold buffers doubled in release
1.1 (817 to 1,596). 159 of those 248 endpoints have a gated clock at one
end, but why the base needs that many buffers was not traced.
The flight's hold buffers stay at 2.97% of the cell area. scripts/clock_latency.tcl (run clock_latency) stops
with a Tcl error on the release 1.1 database, where a gate subtree has no
register free of a cause; it serves release 1.0 and was not brought to
1.1.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks, the bench of
the patched copy of flight revision 2, and the flow through synthesis,
floorplan, power grid, scan replacement, spare cells, global and detailed
placement, with the floorplan check and the early sign-off of the placed
database. It took 6 minutes on 15 cores on a clean clone of commit
79a570a with an empty HOME, before the revision 2 bench was added.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `spares`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make cts`, `route`, `eco`, `close`, `finish`, `views` | clock tree, routing, one incremental repair round on extracted parasitics, the close stage for nets its route left near a limit, GDS and views |
| `make gate-timing` | clock gate enable setup and port register latency on the clock tree database |
| `make flight` | the flight-stepping ECO on the base routed database, into build/flight/ |
| `make rev2-src`, `make rev2-synth` | the copy of RTL, bench, model and cases with the patches of eco/ applied, and its synthesis, into build/rev2/ |
| `make flight-b` | flight revision 2 in metal only on the flight routed database, into build/flight_b/ |
| `make handoff`, `handoff-flight`, `handoff-flight-b` | hand-off views of the base, flight and revision 2 databases, into build/handoff/ |
| `make spares-report CHECK_DB=...` | the spare cells of a database by kind and quarter, free or used |
| `make image-final` | the layout picture of the routed database |
| `scripts/hold_window.tcl` | hold endpoints at the fast corner under a margin, by clock branch and unit (run flight_hold_window) |
| `scripts/clock_power_by_cell.py` | a unit's clock power from sign-off's per-instance power, cell by cell (run transpose_clock) |
| `make model` | the bench's cases from the reference model |
| `make -k -j3 signoff` | the three databases to GDS, the whole sign-off of each (side by side) and the project's own checks on each; `SIGNOFF_FLAGS=--release` for the release run, `--record` to renew runs/signoff.csv |
| `signoff run signoff/fncc.toml` | the whole sign-off on the routed database in build/flow/ |

A stage runs again when the content of its inputs changes. The tools
needed are the installed `signoff` command (the project's sign-off, which
only SIGNOFF PASS signs off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, patch, and the IHP SG13G2
PDK in `$PDK_ROOT`.
