# fncc

fncc is the frequency-domain normalized cross-correlator of a lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map one 32x32 tile at a time, with two 32-point
radix-2^3 single-delay-feedback FFT engines, a three-multiplier spectrum
product and nine SRAMs, and reports the best match of every tile with a
sub-pixel fit and the four best matches of every search region. It is one
flat block in IHP SG13G2 at 120 MHz, in an L-shaped outline whose northeast
quarter is left to the camera pre-processor.

![routed fncc](runs/sram_diodes.png)

The specification is in [doc/](doc/): the plan with its floorplan, clocks
and schedule (specification.rst), the ports, registers and records
(interface.rst), the units (units.rst), the fixed-point arithmetic with the
word-length analysis (arithmetic.rst), the testbench and its test plan
(verification.rst), the design review (design_review.rst) and what chip
integration needs (integration.rst).

## Status

The databases of this README were laid out again from synthesis with an
antenna diode beside every SRAM input and every gate that an SRAM output
drives, kept through each repair (run sram_diodes). Measured on the GDS
with the SRAMs' own metal and gates, eleven address nets of the earlier
databases broke the antenna rule, at 257 against 200 at worst, which
neither the router's check nor the sign-off antenna check shows. The
project's GDS antenna check (`scripts/antenna_gds.py`) runs a copy of the
kit's deck that counts a diode or driver only from the metal that joins
it, beside the own checks of every database, and finds no violation on
any of the three. A memory test exit one cycle short passed every test in
CI. The testbench now holds the ports closed until the tenth edge after
the exit and takes a template offered across it at exactly that edge, and
the bist_port unit bench, which checks every exit edge, runs in CI with
the other unit benches (Verification chapter). The RTL is unchanged since
run core_reset_config.

- Base, flight and flight revision 2 (run sram_diodes): built in the
  working checkout with an empty build folder, synthesis to the clock tree
  at commit ddc2f63, the route and repair round at b3edc55 and the close
  stage, finish, flight ECO, revision 2 and the three sign-offs (each with
  `--record`) at 2f46b6f. The stages before the close read the same files
  at all three commits. All three sign-offs gave SIGNOFF PASS and every own
  check passed on each database (scan shift, four-state reset, hold share,
  clock tree, spares, grid comparison and the GDS antenna check).
- ``bist_en`` in memory test mode: setup +0.913 ns at the slow corner and
  hold +0.216 ns at the fast corner on the base of run core_reset_config,
  with sign-off's parasitics; not measured again on these databases, where
  sign-off's slack and constrained checks pass.
- Hand-off views of the three databases pass their check at every corner
  (run handoff, section SRAM diodes).
- Not yet done for these databases: a release run, in one make call at one
  commit from a clean checkout. Release 1.2 (commit 614fc80, run
  release_1_2) is the last release run; its databases precede the last
  three repairs.

Figures in the table come from run sram_diodes, at commit 2f46b6f.
Release 1.2 is commit 614fc80, release 1.1 commit 76c59ec (figures in
runs release_1_1, sixth_signoff and third_flight) and release 1.0 commit
2f66f89.

| Target | Specification | Base | Flight | Flight revision 2 | Source |
|---|---|---|---|---|---|
| Power on the workload, typical corner | at most 70.5 mW (release 1.1: 63.96 mW, commit 76c59ec) | 63.45 mW | 63.53 mW | 63.55 mW | run sram_diodes |
| Core clock at the slow corner | 120 MHz, setup slack >= 0 | +0.339 ns | +0.358 ns | +0.358 ns | same run |
| Hold in every mode and corner | >= 0 with 40 ps (base) or 60 ps (flight) uncertainty | +0.067 ns | +0.111 ns | +0.111 ns | same run |
| Recovery and removal | >= 0 | met | met | met | same run |
| Port budgets, bist_en included | as the locked limits | met | met | met | sign-off slack and constrained checks |
| Tile interval | <= 4,400 cycles | 3,267 cycles | the same netlist logic | 3,267 cycles | bench workload, same run |
| Peak latency | <= 6,000 cycles | 2,892 cycles | the same | 2,892 cycles | bench workload |
| Template switch | counted in the search time | 6,089 cycles | the same | 6,089 cycles | bench workload |
| 512x512 search | < 38 ms | 27.9 ms | the same | 27.9 ms | from the three figures above |
| Cells | about 32,000 (limit 64,000) | 41,684 at FFT_WIDTH 16 (41,678 without buffers and ties) | the same | 41,650 in the patched RTL's synthesis (41,644) | sign-off size check |
| Die area | goal at most 4.62 mm² | 4.57 mm² (3024 x 1512 um) | the same outline (frozen) | the same (frozen) | sign-off goals |
| Utilization of the L | 52% within one point | 51.8% after detailed placement in run eighth_route; the floorplan check of CI holds it to one point | - | - | `scripts/check_floorplan.tcl` |
| Spare cells | a cluster within about 150 um of every point | 84 clusters, 1,344 cells, every row point within 142.9 um | all unchanged | 33 taken, none moved | `flow/spares.tcl`, `scripts/spares.tcl` |
| Max transition and capacitance | 1.5 ns (base), 1.0 ns (flight), and each pin's Liberty limits | met | met | met | sign-off electrical check |
| Clock pin slew | 150 ps at the typical corner | 84.1 ps | 84.1 ps | 84.1 ps | sign-off clocks check |
| Port register skew | 0.5 ns from the port registers' mean | 0.219 ns | 0.217 ns | 0.217 ns | sign-off clocks check |
| Register clock skew | reported | 0.548 ns at the slow corner | 0.548 ns | 0.548 ns | `scripts/clock_tree.tcl` |
| Cells changed by the ECO | flight: at most 3% moved; revision 2: none added, removed, moved or resized | - | 364 added, none moved | none | sign-off frozen check and goals |
| Hold buffers | < 8% of cell area | 1.31% | 1.87% | 1.87% | `scripts/hold_share.tcl`, run sram_diodes |
| Static IR drop | 3% per rail | 0.097% worst rail | 0.097% | 0.097% | sign-off ir check |
| DRC and LVS | clean | clean (kit deck without its extra rules); LVS clean | the same | the same | sign-off drc and lvs checks |
| Antenna ratio on the GDS, with the SRAMs' own metal and gates | the technology LEF's limit (200) | no violation | no violation | no violation | `scripts/antenna_gds.py`, run sram_diodes |
| Line and branch coverage | 90% | 95.7% and 95.8% | the same | 95.7% and 95.8% (patched copy) | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same draw | 28 of 30, 19 of 20 (patched copy) | sign-off mutants, default draw |

Closed: the specification, interface and arithmetic chapters, the reference
model and word-length analysis, the RTL of every unit (that of the base and flight at commit 63599d7,
after the core reset repair), the testbench (eleven runs, all passing),
the constraints of the three modes and of the flight stepping, and the
flow from synthesis to GDS through `make`, with clock gating by register
bank, scan chains, spare cells placed before global placement, port
buffers, a planned buffer per SRAM bank on the test buses, a clock tree
with buf_4 leaves, gate taps instead of latency balancing, repeaters on
long branches and SRAM branches tapped ahead of every gate, one incremental
repair round on extracted parasitics, a close stage for the nets and clock
pins that the round's own route left near a limit, a diode beside every
SRAM input and every gate that an SRAM output drives, and routing with no
overflow, no router markers and no antenna violations, on the router's
check and on the GDS. The flight ECO
(`make flight`) keeps ports, pins, outline, clock tree, logic, spares and
the TopMetal1 grid unchanged. Flight revision 2 (`make flight-b`) is a
metal-only change on the flight database: its RTL, model, bench and unit
bench changes are eco/rev2_rtl.patch and eco/rev2_bench.patch, applied to a
copy, and its stage takes spares by a recipe found by query. The own
scripts (scan shift through every chain, four-state reset, hold share,
clock tree, the spare check, the GDS antenna check, and for the ECOs the
grid comparison) run on every database. The hand-off views are built by `make handoff`,
`handoff-flight` and `handoff-flight-b`; on the three databases of run
sram_diodes they pass their check at the slow, typical and fast corners
(run handoff, section SRAM diodes). The review of the spare-cell plan
and revision 2 is in the design review (SP1 to SP9, RV1 to RV8).

Open: no target and no sign-off item is pending, and signoff/pending is
gone. The mutant that holds the normalizer's ``offset`` high for
``sums_addr`` changes no port under any legal input (the argument is in the
Verification chapter), so no test can show it; the same enable held open
for the whole clock gate fails three runs. What rests on
estimates is listed in the integration chapter: the kit's SRAM models,
extraction with nominal rules scaled by 1.12 and 0.88, a workload run
without cell delays for power and static IR drop only, DRC without the
kit's extra rules (left out at this size), and no chip-level timing against
the port budgets. With ``test_mode`` as every gate's test enable, a
stuck-at fault on a bank's load condition is not observable by scan
(review finding P8). A misframed tile sent truly one beat short or long,
which shifts every later tile of its region, is described in the interface
chapter but not tested (the frame run moves map_last within 128 beats).
No spare cluster holds an antenna diode, so a later change relies on its
routing and spare buffers for antenna rules (review finding SP5); revision
2 needed four spare buffers for that in run control_repair, none in run
core_reset_config and one in run sram_diodes. The hand-off check's comparison of endpoints whose paths tie in
slack ran on the release base through the check's own procedures and on
made-up inputs; in the full checks of the release no endpoint tied, so it
has not yet run inside one (run handoff). The close
stage repeats about 40 lines of the repair round's routing steps rather
than sharing them. The match is weaker on dark terrain than on the noise
tiles that set the word length. On correlated dark maps the reference model
ranks the true offset first in 69 of 100 regions at 16 bits, and on
half-shadowed maps in 80 of 100, where exact arithmetic ranks it first in
all (Word-length analysis in the Arithmetic chapter). The cell count is
30% above the planned 32,000, because the word-length analysis needs 16-bit
words and the multipliers map larger than the plan assumed. Surviving
mutants are listed in the Mutants section of the Verification chapter.
The bench's 17-cycle bound on ``config_done`` after a core reset is a
measured figure of the block (13.99 cycles at most, and 14.96 after a reset
shorter than a ``clk_core`` cycle, in run crossing_times), not a derived
one. The control side's resend on a status word that shows
``config_done`` low now acts only after a core reset shorter than a
``clk_core`` cycle, which the core can leave before the control side has
seen it. The bench catches the drawn mutant on that path (mutant 7) with 48
such pulses, about one in seven of which reaches it, so the catch rests on
their spread over the status handshake rather than on one certain case.
The bench judges a configuration written during a core reset by the
template's outcome (refusal, registers and records), not by the cycle at
which tpl_ready rises. The worst clock pin slew was 125.1 ps in run
core_reset_config and is 84.1 ps in run sram_diodes, within 150 ps in
both. Neither figure was traced.

The legalizer moves some SRAM diodes up to 58.1 um from their pins where
the rows beside the pins are full, and `flow/diodes.tcl` counts a diode on
the same net within 80 um as present, so the GDS check, not the distance,
is what shows those nets pass. The memory test exit checks rest on the
Interface chapter's statement that the ports can take beats again from
E+10, read as exact where nothing else holds the template port, and on the
Units chapter for A_BIST_EN falling three cycles after the fall is seen.
The project bench cannot see STATUS.bist or A_BIST_EN cycle by cycle (a
register read lags by up to 20 control cycles), so only the unit bench
checks them. The bench checks the ports closed in memory test mode from
S+3, where the Interface chapter closes them from S+2. Entry is not checked
edge by edge in the unit bench, and no exit is run with a record still
due, after an entry shorter than eight cycles or with a core reset during
the exit.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks, the bench of
the patched copy of flight revision 2, every unit testbench, the GDS
antenna check on its three made-up layouts, and the flow through synthesis,
floorplan, power grid, scan replacement, spare cells, global and detailed
placement, with the port timing check, the floorplan check and the early
sign-off of the placed database. It took 11 minutes on 15 cores on a clean
clone of commit 25430ac with an empty HOME.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `spares`, `place`, `detail` | the flow through detailed placement, each stage into build/flow/ |
| `make timing`, `timing-detail` | each mode's timing at the slow corner on the placed or legalized database, failing on a constraint that names nothing, an endpoint that no mode constrains or a port whose setup or hold no mode of its budget times |
| `make cts`, `route`, `eco`, `close`, `finish`, `views` | clock tree, routing, one incremental repair round on extracted parasitics, the close stage for nets its route left near a limit, GDS and views |
| `make gate-timing` | clock gate enable setup and port register latency on the clock tree database |
| `make flight` | the flight-stepping ECO on the base routed database, into build/flight/ |
| `make rev2-src`, `make rev2-synth` | the copy of RTL, bench, model and cases with the patches of eco/ applied, and its synthesis, into build/rev2/ |
| `make flight-b` | flight revision 2 in metal only on the flight routed database, into build/flight_b/ |
| `make handoff`, `handoff-flight`, `handoff-flight-b` | hand-off views of the base, flight and revision 2 databases, into build/handoff/ |
| `make spares-report CHECK_DB=...` | the spare cells of a database by kind and quarter, free or used |
| `make antenna-gds`, `flight-antenna-gds`, `flight-b-antenna-gds` | the GDS antenna check of each database, with the SRAMs' own metal and gates (over ten minutes each) |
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
