Integration
===========

fncc is placed in the chip as one routed hard block in IHP SG13G2. It holds
its nine SRAMs inside an L-shaped outline, takes one supply pair (VDD, VSS)
on TopMetal1 straps, and has 473 signal pins on Metal3 and Metal4 along its
west and south edges and the two edges of its notch, which is left to the
camera pre-processor. The figures below are those of release 1.1. Its
routed database was built by ``make`` from an empty build folder (run
seventh_route), with the stages up to the route at commit 09569ae, the
repair round at 3ea5c83 and the close stage and ``finish`` at 1d219c9. The
whole sign-off run sixth_signoff on it gave SIGNOFF PASS. The databases
of run sram_diodes, with spare cells, the repaired control registers and
diodes at the SRAM pins, were built the same way, and the README gives
their sign-off figures. Coordinates are in um from the block's southwest corner.

Outline and keep-outs
---------------------

The outline is a box of width 2H and height H with its northeast quarter
(H wide, H/2 high) removed. The L is three quarters of the box and must hold
the cells and SRAMs at the specification's utilization of 52%. Flip-flops
are counted at the area of their scan twins, and the cell area is raised by
the growth factor g (``placement_growth`` in ``flow/config.tcl``) for the
ties and buffers that placement adds, so

    H = sqrt((g * cells + SRAMs) / (0.52 * 1.5))

rounded up to a whole number of row pairs (2 x 3.78 um). Release 1.0 set
the outline this way at 200 row pairs (1,512.00 um), and the chip's
floorplan holds it. ``flow/floorplan.tcl`` therefore keeps the released
height and stops with an error only when the cells need a larger one. The
clock gates of release 1.1 replace the flip-flops' recirculating
multiplexers, and with g = 1.18 its 779,033 um² of synthesized cells and
828,013 um² of SRAMs would give 1,496.69 um, rounded up to 198 row pairs
(1,496.88 um). With the released outline, utilization after detailed
placement is 0.8 point below the specified 52%, within its one-point
tolerance.

=========================== =========== =============================================
Figure                      Formula     Value
=========================== =========== =============================================
width x height              2H x H      3,024.00 x 1,512.00 um
notch, from (H, H/2)        H x H/2     1,512.00 x 756.00 um
area of the L, of the box   1.5 H², 2H² 3.43 mm², 4.57 mm² (goal at most 4.62)
utilization, detailed place             51.2%, 926,382 um² of cells (seventh_route)
utilization, after route                53.6%, 1,008,407 um² of cells (sixth_signoff)
=========================== =========== =============================================

Signals are routed on Metal2 to Metal5 and clocks on Metal3 to Metal5.
Metal1 carries the cell rails, Metal5 also carries supply straps over the
SRAMs, and TopMetal1 carries the supply pins. The LEF abstract gives the L
as an OVERLAP polygon and obstructs Metal1 through TopMetal1, with their
vias, over both rectangles of the L. TopMetal2 is not used and is free for
the chip over the whole block. The notch holds no rows, cells, wires or grid
on any layer and is free for the neighbouring block.

Pins
----

Each signal pin is a rectangle 0.2 um wide and 1 um deep on the routing
grid, with its outer side on the outline, so the pins on the notch edges lie
inside the L. Within a group the ports are in dictionary order of their
names, bus bits from bit 0, running south to north or west to east, as
``flow/pin_order.txt`` lists them. Spans give the pin centres.

=========== ====== ==================== ===== ===============================================
Edge        Layer  Span                 Pitch Ports, in order
=========== ====== ==================== ===== ===============================================
west        Metal3 y 657.72 to 907.62   3.79  map_data[0:63], map_last, map_ready, map_valid
notch west  Metal3 y 779.10 to 874.86   6.0   tpl_data[0:16]
notch south Metal4 x 1535.04 to 1636.80 6.0   tpl_data[17:31], tpl_last, tpl_ready, tpl_valid
south       Metal4 x 21.12 to 526.56    2.43  bist_addr[0:8], bist_bm[0:63], bist_din[0:63],
                                              bist_dout[0:63], bist_en, bist_men, bist_ren,
                                              bist_sel[0:3], bist_wen
south       Metal4 x 986.88 to 1489.44  5.40  reg_ack, reg_addr[0:5], reg_rdata[0:31],
                                              reg_req, reg_wdata[0:31], reg_write, scan_en,
                                              scan_in[0:7], scan_out[0:7], test_mode,
                                              rst_core_n, rst_ctrl_n, clk_ctrl
south       Metal4 x 1512.00                  clk_core, below the inside corner
south       Metal4 x 1533.60 to 1760.64 3.44  res_data[0:63], res_last, res_ready, res_valid
=========== ====== ==================== ===== ===============================================

The south edge has no pins under the energy SRAM (x 547.68 to 964.32) or
east of x 1,782.24, where the spectrum SRAMs stand. The ports are described
in the Interface chapter.

Clocks and resets
-----------------

``clk_core`` runs at 8.333 ns (120 MHz) and ``clk_ctrl`` at 20 ns (50 MHz)
in functional and memory test mode, asynchronous to each other, and every
path between them is internal. In shift mode the tester drives both at
40 ns. Uncertainty is 250 ps for setup and 40 ps for hold in every mode,
cell and net delays carry derates of 0.95 and 1.05, and the maximum
transition is the specification's 1.5 ns.

The SDC sets no clock latency, since the block's trees are propagated. The
chip's tree must take the clock pins as sinks with the insertion delays
below, so that its registers on these interfaces see the edge at about the
block's mean arrival.

=================================== ============ ============ ============
Sinks                               slow         typical      fast
=================================== ============ ============ ============
clk_core, 7,011 registers, mean     2.699        1.693        1.137
clk_core, latest port register      2.988        1.881        1.271
clk_ctrl, 159 registers, mean       1.123        0.710        0.472
=================================== ============ ============ ============

Latencies are in ns, from run sixth_signoff in functional mode. The latest
port register is ``res_data[59]``, 0.289 ns after the mean at the slow
corner against the 0.5 ns allowed, and sign-off reports 0.548 ns of clock
skew. The project's clock-tree check on the same database reads the
``clk_core`` registers from 2.451 to 3.000 ns at the slow corner and 1.021
to 1.279 ns at the fast corner, and the nine SRAM clock pins, which lead on
purpose, from 1.932 to 2.774 ns and 0.812 to 1.184 ns.

The leaf buffers are ``sg13g2_buf_4``. Each of the 59 clock gates drives a
subtree of its own, whose delay the tree builder counts when it balances
the tree above. The tree has 30 repeaters (``sg13g2_buf_8``, 400 um apart)
on branches longer than 400 um, 14 of them on the register tree and 16 on
the SRAM branches. Each SRAM branch taps a net ahead of every clock gate,
beside that net's driver. After routing, the close stage puts an
``sg13g2_buf_4`` among the register clock pins of a branch that read over
0.18 ns at the slow corner, which added two buffers (run seventh_route).

Both resets are active low and may be asserted asynchronously in any
cycle. ``rst_core_n`` is released through the two-flop ``reset_sync``
``u_core_reset`` on ``clk_core`` and through ``u_core_reset_ctrl`` on
``clk_ctrl``, and ``rst_ctrl_n`` through ``u_ctrl_reset`` on ``clk_ctrl``
and through ``u_ctrl_reset_core`` on ``clk_core``. The second synchronizer
of each port tells the other side of the configuration crossing that the
domain is in reset. Each port is bounded to 8.333 ns to every
reset pin that it reaches, in every mode, with no hold check. With
``test_mode`` high the ports act on the flip-flops directly, to keep shift
from resetting the chains, so the tester must hold both resets high during
shift and capture. Their behaviour at the ports is given in the Resets
section of the Interface chapter.

Port budgets
------------

Each port is registered inside the block behind a port buffer. Port delays
are counted from the mean clock arrival at the block's registers, given in
the SDC as the clock pin of the register nearest that mean at every corner
(``-reference_pin``). Inputs are driven by an ``sg13g2_buf_4`` and
outputs loaded with 20 fF, and a weaker driver or a larger load at the
chip takes time from the budgets.

======================== ========= ================= ============ =============
Ports                    Clock     Input, max        Output, max  Modes
======================== ========= ================= ============ =============
map_*                    clk_core  3.3 ns            3.3 ns       func, mbist
tpl_*                    clk_core  3.0 ns            3.0 ns       func, mbist
res_*                    clk_core  3.75 ns           3.75 ns      func, mbist
reg_*                    clk_ctrl  10.0 ns           10.0 ns      func, mbist
bist_*                   clk_core  half the period   the same     func, mbist
scan_in, scan_out [0:5]  clk_core  40% of the period the same     every mode
scan_in, scan_out [6:7]  clk_ctrl  40% of the period the same     every mode
======================== ========= ================= ============ =============

``scan_en`` and ``test_mode`` are held constant by case analysis in every
mode, at the values of the Modes table below, and are not timed. Minimum
delays are 0 ns throughout. In shift mode the map, template, result,
register and memory test ports are held still by the tester and are bounded
to 8.333 ns with no hold check.

Modes
-----

===== ============================== ========= ======= ===========
Mode  Constraints                    test_mode scan_en bist_en
===== ============================== ========= ======= ===========
func  constraints/fncc_func.sdc      0         0       0
shift constraints/fncc_shift.sdc     1         1       held still
mbist constraints/fncc_mbist.sdc     0         0       timed
===== ============================== ========= ======= ===========

Memory test mode holds no case analysis on ``bist_en``, so its rise into
memory test and its fall out of it are timed with its budget at the
``bist_port`` registers that sample it, for setup and hold, and the mode
also times every functional path. The timing reports of the flow fail when
a port's setup or hold is timed in none of the modes of its budget
(``scripts/port_timing.py``). They leave out the clocks, the supplies, the
hold of the resets, ``scan_en``, ``test_mode``, the record bits that are
always zero and the reserved template bits. These files read the sign-off
tool's port-budget procedures and do not stand alone, unlike the hand-off's
SDC files. Scan capture (``test_mode`` 1,
``scan_en`` 0) has no constraint set and has not been timed.

Scan and memory test
--------------------

Each of the 7,170 flip-flops is a scan flop (``sg13g2_sdfrbp*``) on one of
eight chains, stitched in placement order after global placement, and the
order is that of the delivered netlist. ``scan_en`` reaches every SCE pin
through a buffer tree, and ``test_mode`` opens all 59 clock gates, the two
of the engines and the 57 on register banks.
Since no chain mixes the clocks, none needs a lock-up latch, and no chain
ends on the first stage of a synchronizer.

======== ========= ================
Chains   Clock     Flops per chain
======== ========= ================
0, 2, 4  clk_core  1,168
1, 3, 5  clk_core  1,169
6, 7     clk_ctrl  79, 80
======== ========= ================

The project's scan shift check shifted 100 bits through every chain of this
database without error, with every clock gate opened by ``test_mode`` (run
sixth_signoff). It covers shifting only. A full load takes 1,169 cycles,
46.8 us at 25 MHz.

The ``bist_*`` ports form a registered test bus on ``clk_core`` from the
chip's memory test controller to the BIST ports of all nine SRAMs, whose
BIST clock pins share the net of their functional clock pins. Each bus bit
that reaches more than one SRAM bank has one ``sg13g2_buf_4`` per bank at
the centroid of that bank's pins (227 buffers, run seventh_route). Memory
test runs at 120 MHz within the bus budgets above, with the protocol given
in the Memory test section of the Interface chapter.

Antenna diodes
--------------

The router's antenna check reads the SRAMs from their abstracts, which
leave out the macros' own wires and gates, and a macro's own wire takes up
to 41% of a pin's limit. Every SRAM input therefore gets an
``sg13g2_antennanp`` beside its pin, and every gate that an SRAM output
drives gets one beside it, because the output's driver joins the net only
on the pin's layer (``flow/diodes.tcl``). The route stage places them
before global routing, and the repair round, the close stage and the
flight ECO place one again wherever a repair has split such a net from its
diode. A diode on the same net within 80 um of the pin counts, since the
legalizer moved some of them up to 58 um in run sram_diodes, where the
rows beside the pins are full. The block's input
ports get a diode beside their pins for the same reason, because the
chip's wires into the block are not in its own check.

The GDS of each database is judged by the project's antenna check
(Verification chapter, Own checks), which counts a diode or driver only
from the metal that joins it. In run sram_diodes it found no violation on
any of the three databases. On the base route with its 2,001 SRAM diodes
deleted and every wire left in place, it found 284 gate shapes inside the
SRAMs over the limit from Metal4 up.

Power
-----

The block has one supply domain, and the SRAMs' VDD! and VDDARRAY! are tied
to VDD inside it. The supply pins are TopMetal1 straps running north to
south, 2.2 um wide at a 60 um pitch, 51 VSS straps centred at x = 20 + 60k
(k = 0 to 50) and 50 VDD straps 6.2 um east of the first 50. West of
x 1,512 they span the full height, and east of it they end at y 754.36,
under the notch. A further pair at x 2,215.64 (VDD) and 2,222.20 (VSS)
covers only the two ts SRAMs. The chip connects to the straps from
TopMetal2. They feed the cells' Metal1 rails through via stacks at every
crossing, and the SRAMs through Metal5 straps. Note that the strap ends
overhang the outline by 0.22 um, and 19 VSS strap ends by 0.63 um. A short
VSS shape at x 8.2 runs only from y -0.63 to 8.19.

In run sixth_signoff the static IR drop was 0.100% (1.20 mV) on VDD and
0.069% (0.832 mV) on VSS, against the specification's 3% per rail, with
ideal supplies at the TopMetal1 pins, and the chip's own drop adds to it.
It rests on the testbench's workload at the typical corner (1.20 V, 25 C),
63.96 mW against the goal of at most 70.5 mW, of which 16.2 mW is clock
power, 8.4 mW the SRAMs and 0.017 mW leakage.

Hand-off views
--------------

``make handoff`` writes the views of the base database (``build/flow``) into
``build/handoff/base/views`` and ``make handoff-flight`` those of the flight
database (``build/flight``) into ``build/handoff/flight/views``; ``make
handoff-flight-b`` writes those of flight revision 2 into
``build/handoff/flight_b/views``. All three ran on the release 1.2
databases, and the check below passed on each at every corner (run
handoff, section Release 1.2).

============ ================================================ ===========================================
View         Files                                            Content
============ ================================================ ===========================================
GDS          ``fncc.gds``                                     the routed block as the flow streams it
LEF abstract ``fncc.lef``                                     the L, pins, TopMetal1 straps, obstructions
netlist      ``fncc.v``                                       routed, chains stitched
Liberty      ``fncc_CORNER.lib``                              functional timing model, one corner each
SPEF         ``fncc_CORNER.spef``                             the flow's extraction, one corner each
SDC          ``fncc_MODE_CORNER.sdc``                         one mode and corner each, standing alone
============ ================================================ ===========================================

CORNER is ``slow``, ``typ`` or ``fast`` (slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C), and MODE is ``func``, ``shift`` or ``mbist``. OpenROAD's
``write_sdc`` writes each SDC file on its corner's parasitics, with the port
budgets resolved to plain delays against the reference registers picked at
that corner, so the file sources nothing and names no path of the build
machine. The register nearest the mean clock arrival is a different one at
each corner, and a file written at one corner moves the port budgets at the
others (by 12.5 ps on the paths into the ``res_data`` registers of the
release 1.0 base at the slow corner), so every corner has its own file.
The files keep the driving cells, which the Liberty models leave out
because the chip times its own drivers.

The Liberty models are written in functional mode only. Shift and memory
test mode are timed in the chip with the netlist, the corner's SPEF and the
mode's SDC file, flat inside the chip's own timing. Shift runs both clocks
at 40 ns (25 MHz), and memory test runs the functional clocks with
``bist_en`` free, so that its edges into and out of memory test are timed
there. Models of the two test modes are not written, because
they would triple the model runs, and the netlist and SPEF time those modes
without a model.

``flow/handoff_check.tcl`` holds the views to the database. It also times
every mode at every corner twice, once from the database with the
project's constraints and once from ``fncc.v``, the corner's SPEF and the
mode and corner's SDC file alone, each in an OpenROAD session that loads
that corner only. Worst and total slack and the setup and hold times of
every endpoint must agree to within 0.25 ps, which allows for the four
decimals that the SDC files and reports keep. Where two paths reach an
endpoint with the same slack, the timer may report either one, so such an
endpoint is compared on all its paths at that slack.

Flight stepping
---------------

The flight stepping is an ECO (``make flight``) on the base routed
database, with the outline, pins, clock tree, macros and TopMetal1 grid
frozen, so only its netlist, SPEF, Liberty and SDC differ from the base.
The flight constraints (``constraints/flight/``) read each base mode and add
the limits below, and ``signoff/fncc_flight.toml`` signs off the ECO under
the same locked limits.

=============================== ==================== ========================
Item                            Base                 Flight
=============================== ==================== ========================
hold uncertainty, both corners  40 ps                60 ps
maximum transition, core nets   1.5 ns               1.0 ns
instances moved, limit                               at most 3%
instances moved, measured                            none (232 added)
hold buffers, limit             under 8%             under 8% of cell area
hold buffers, measured          1.44% (891)          1.80% (1,119)
setup slack, sign-off           +0.293 ns            +0.277 ns
hold slack, sign-off            +0.075 ns            +0.099 ns
=============================== ==================== ========================

The base flow repairs slew to 1.0 ns, and hold with 60 ps of margin at the
clock tree and 0.10 ns after routing and again in the close stage, to leave
the ECO little to do. The measured figures come from runs ninth_route and
fourth_flight, and the hold buffers from the hold share check.

Spare cells and flight revision 2
---------------------------------

The base carries 84 clusters of spare cells (1,344 cells, 168 of them scan
flip-flops), spread so that every point of the standard-cell area lies
within 143 um of one. The Spare cells section of the specification gives
their mix and placement. They are part of the base layers of both
steppings, and the flight ECO takes none of them.

Flight revision 2 adds the tile record's frame flag and ID 0x464E4302 (see
the Revision 2 section of the interface chapter) as a change in metal only
on the flight database. ``make flight-b`` builds it in ``build/flight_b``:

1. ``make rev2-src`` copies the RTL, bench, model and cases into
   ``build/rev2/src`` and applies ``eco/rev2_rtl.patch`` and
   ``eco/rev2_bench.patch``. ``make rev2-synth`` synthesizes the patched RTL
   with the flow's own synthesis script into ``build/rev2/synth.v``.
2. ``scripts/logic_diff.py`` compares the fan-in of every register and
   output port of the two synthesized netlists and writes
   ``build/flight_b/reports/logic_diff.txt``. It lists added registers and
   registers whose fan-in changed. A changed constant inside an unchanged
   fan-in, such as the ID, is not seen there and comes from the patch.
3. ``flow/flight_b.tcl`` holds the change as a recipe of spare cells, each
   with the nets it connects, found by register and port names. It takes
   the nearest free spare of each kind, ties a new flip-flop's clock and
   reset to those of a register of the same bank, stitches it into the
   chain of the nearest flip-flop on the same clock net, and adds delay
   spares where a new path is short of hold. Only the touched nets are
   routed again, and no cell is added, removed, moved or resized.

``signoff/fncc_flight_b.toml`` signs off revision 2 against the flight
database as its frozen start (base layers, ports, pins, pin order and
outline kept), with equivalence against the resynthesized patched netlist
and the bench, coverage and mutants of the patched copy. ``make
handoff-flight-b`` writes its views into ``build/handoff/flight_b/views``
(Hand-off views above).

Revision 2 took 35 spares near the sequencer, the picker, the result port
and the register port, all in the southwest quarter but one delay cell
(run flight_rev2). On the flight database of run control_repair it took
39, four of them buffers for antenna violations that its route left, and
on that of run core_reset_config the 33 cells of its recipe alone. The
table gives the free spares of run flight_rev2, 1,141 gates and flip-flops:

========== ======== ========== =====
Quarter    Clusters Flip-flops Gates
========== ======== ========== =====
northwest  28       56         336
southwest  33       61         363
southeast  23       46         279
========== ======== ========== =====

A later metal-only change follows the same steps. The patch goes into
``eco/`` beside the revision 2 patches, and its recipe into a stage script
like ``flow/flight_b.tcl`` on the latest routed database.
``scripts/spares.tcl`` (``make spares-report CHECK_DB=...``) lists the free
spares of that database by kind and quarter, and the recipe must fit what
is left near the logic it changes. Spare flip-flops join the clock tree
only through such a change, so each one adds a clock pin to an existing
leaf and its clock arrival must be timed there.

Estimates and open items
------------------------

In run sixth_signoff setup passes by 0.229 ns (func and mbist, slow
corner) and hold by 0.105 ns (every mode, fast corner). Slew, capacitance
and clock pin slew pass, with the worst pins at 0.552 ns against 0.595 ns
(``A_BIST_BM[5]`` of ``u_ts1``, slow corner), 42.7 fF against 64 fF
(``A_DOUT[34]`` of ``u_ts0``) and 95 ps at the typical corner
(``u_transpose.write_target``). The flight database also gives SIGNOFF
PASS (run third_flight). These figures rest on estimates:

- SRAM timing is that of the kit's Liberty models, and the fast corner pairs
  the SRAM models at -55 C with the cell models at -40 C.
- The SPEF views are the flow's extraction with the kit's nominal rules,
  scaled by 1.12 and 0.88 at the slow and fast corners. It read +0.012 ns
  of setup slack after the repair round and +0.008 ns after the close stage
  (run seventh_route), against sign-off's +0.229 ns.
- Power comes from one testbench run without cell delays, and IR drop is
  static only. DRC ran without the kit's extra rules, and no chip-level
  timing has been run against these budgets.

No item stands in the sign-off's pending list. The base keeps 105 ps of
hold slack over its 40 ps uncertainty, more than the 60 ps of headroom that
the plan set for the flight stepping, because the close stage repairs hold
in every mode with the repair round's 0.1 ns margin. The flight ECO still
added 237 hold buffers for its 60 ps uncertainty (run third_flight), and
why more paths needed one than in release 1.0 has not been traced. The
cell count (41,510) is 30% above the planned 32,000, and surviving mutants
are listed in the Mutants section of the Verification chapter.
