fncc specification
==================

fncc is the frequency-domain normalized cross-correlator of the lander's
terrain-relative navigation processor. It matches a 16x16 descent-camera
template against the stored map, one 32x32 map tile at a time, and reports
for every tile the best match offset with a sub-pixel fit, and for every
search region its four best matches. It is one flat level, module ``fncc``,
in IHP SG13G2 with the kit's single-port SRAMs, clocked at 120 MHz at the
slow corner (1.08 V, 125 C).

The ports, registers and records are given in the Interface chapter, the
ports between units in the Units chapter, and the fixed-point arithmetic in
the Arithmetic chapter. The reference for the transform and the correlation
is the thesis "Contribution à la définition, à l'optimisation et à
l'implantation d'IP de traitement du signal et des données en temps réel sur
des cibles programmables" (Y. Ouerhani, 2012): sections 2.4.3 and 2.5 for
the pipelined FFT, 2.6.4 for the quantization noise of the word length,
5.3.1 for the row-column 2D FFT and 5.3.2 for the correlation.

Algorithm
---------

Each map pixel ``p`` enters the transform as ``q + j*q*q/128`` with
``q = p - 128``, so one complex 2D FFT gives the spectra of the tile and of
its square. The offset of 128 leaves the energy and the correlation
unchanged, because the template sums to zero over its mask, and it keeps the
local sums of a bright tile from cancelling. The template ``t`` and its mask
``m`` are loaded as ``t + j*m``, zero-padded to 32x32, and take one forward
transform. The template splitter separates the two spectra by conjugate
symmetry into ``T`` and ``M`` and stores ``conj(T)`` and ``conj(M)``.

For every tile the spectrum multiplier forms ``Z*conj(M)`` and
``Z*conj(T)``, where ``Z`` is the tile's spectrum. The inverse transform of
the first gives the local sums ``S1`` (real part) and ``S2`` (imaginary
part) under the mask at every offset, and the inverse of the second gives
the correlation ``c`` in its real part. With ``n`` the number of mask
pixels, the normalizer forms the window energy ``E = n*S2 - S1**2`` for each
of the 256 new offsets of the tile (0 to 15 in x and y, since tiles step by
16). An offset is scored when ``c > 0`` and ``E`` is above the energy floor,
and its score is ``c**2/E``. Scores are ranked by a 16-bit logarithmic key
(``2*log2(c) - log2(E)`` in fixed point, from a leading-one detector and a
256-entry table), so no score is ever divided out. The best offset is refined
to sub-pixel by a parabola through its neighbours' keys, with a small serial
divider.

Units
-----

============================ ==================== ==============================================
Unit                         Module               Function
============================ ==================== ==============================================
tile loader                  tile_loader          64-bit beats to one point a cycle, offset and square
template loader              template_loader      template and mask, mask count, zero padding
row FFT engine               sdf_fft32            32-point radix-2^3 SDF, forward and inverse
column FFT engine            sdf_fft32            the same module
transpose                    transpose_buffer     two 1,024-point buffers, addresses, pass exponents
spectrum multiplier          spectrum_multiplier  three-multiplier product, map and template stores
template splitter            template_splitter    ``conj(T)`` and ``conj(M)`` from ``Z(k)`` and ``Z(-k)``
normalizer                   normalizer           energy, energy store, score operands
peak picker                  peak_picker          best offset, parabola fit, four best of a region
result port                  result_port          records on ``res_``
pass sequencer               pass_sequencer       pass schedule, tile and template admission
control registers            control_regs         register file on ``clk_ctrl`` and its crossings
memory test port             bist_port            registered SRAM test bus and read-back
============================ ==================== ==============================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x32``, ``sram_512x64``, ``sram_256x32``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``. Every SRAM has A_DLY tied high and its
functional bit mask tied high.

Memories
--------

============== ================ ================================= =================================================
Store          Instances        Macro                             Contents
============== ================ ================================= =================================================
transpose      u_tr0 to u_tr3   RM_IHPSG13_1P_512x32_c2_bm_bist   buffer A in tr0 and tr1, buffer B in tr2 and tr3
map spectrum   u_ms0, u_ms1     RM_IHPSG13_1P_512x32_c2_bm_bist   ``Z`` of one tile, even ``kx`` in ms0, odd in ms1
template       u_ts0, u_ts1     RM_IHPSG13_1P_512x64_c2_bm_bist   ``conj(T)`` and ``conj(M)`` of one bin a word
energy         u_en             RM_IHPSG13_1P_256x32_c2_bm_bist   ``E`` and ``c`` of each new offset
============== ================ ================================= =================================================

Every SRAM read is registered at the macro's pins with no logic between.
The slow-corner clock-to-output of the 512-word macros is 6.38 to 6.55 ns
(6.70 to 6.88 ns with the 5% derate) of the 8.333 ns period, which leaves
about 1.2 ns for the wire to the read register, its setup and the 250 ps of
uncertainty. The read registers are therefore placed within about 50 um of
the DOUT pins. The macros' address and data inputs need 0.34 ns of hold at
the fast corner and 0.85 ns at the slow corner, so each input takes one or
two delay cells, which are placed in the macros' pin channels.

Pass schedule
-------------

A tile takes six passes. The row engine runs three passes of 1,024 points:
the forward pass over the tile's rows, the inverse mask pass and the inverse
template pass. The column engine runs the forward pass of 1,024 points and
two inverse passes of 512 points, because only 16 of the 32 transforms of
the second dimension hold new offsets.

===== ===================================== ==============================================
Step  Row engine                            Column engine
===== ===================================== ==============================================
1     forward pass of tile n                inverse template pass of tile n-1
2     inverse mask pass of tile n           forward pass of tile n
3     inverse template pass of tile n       inverse mask pass of tile n
===== ===================================== ==============================================

The row forward pass writes its output transposed into one transpose buffer.
The column forward pass reads it in natural order and writes ``Z`` into the
map spectrum store by the parity of ``kx``, in the bit-reversed order of
``ky`` in which it leaves the engine. At the same time the previous column is
read back in natural order of ``ky``, multiplied by ``conj(M)`` and fed to
the row engine, which transforms over ``ky``. The mask pass therefore starts
one column (32 points) and the pipeline latencies after the column forward
pass, and the row engine's transform of the mask pass runs over ``ky`` while
the column engine's inverse passes run over ``kx``. The inverse template pass
reads ``Z`` back from the map spectrum store. Every row pass writes the
transpose buffer that the column engine is not reading, so the row passes
alternate between buffers A and B.

The sequencer starts each pass as soon as its input is complete and its
output buffer is free, and never waits for a later tile, so the last tile of
a region finishes without a successor.

Cycle counts
~~~~~~~~~~~~

The row engine is the bottleneck. Its three passes take 3 x 1,024 cycles,
and each pass boundary costs the engine's pipeline latency plus the stream
stages (about 45 cycles) and, before the mask pass, one column of reorder
(32 cycles). A tile therefore takes about 3,250 cycles at full rate, against
the 4,400 allowed. A 512x512-pixel search is 32 x 32 tiles and one template
switch of about 7,000 cycles:

    (3,250 x 1,024 + 7,000) x 8.333 ns = 27.8 ms

against the 38 ms allowed. A tile's record leaves when its inverse template
pass on the column engine has ended (about 2,150 cycles after the tile's
last pixel, since the inverse passes of the row engine take 2,048 cycles and
the last column pass ends about 100 cycles later) and the picker has fitted
the peak (about 300 cycles more), so about 2,500 to 3,000 cycles after the
last pixel, against the 6,000 allowed. The bench measures all three figures
in its workload run (FIGURE ``tile_interval_cycles``,
``peak_latency_cycles`` and ``template_switch_cycles``), and the measured
values are given in the README with the run that produced them.

The map port is not ready while the row engine runs inverse passes, because
the block has no tile store. It admits a tile only while the result queue has
room for the records of every tile in flight, so back-pressure on ``res_``
stops tiles at the map port and never in mid-pass. A pause in the map
stream inside a tile stalls the row engine, whose clock gate closes, and
delays only that tile and the ones behind it.

Template path and search region
-------------------------------

A template goes through both engines in forward mode. The column output is
written into the map spectrum store, and the splitter then reads ``Z(k)``
and ``Z(-k)`` and writes the template spectra. The template port is ready
only when no search region is active, no tile is in flight and no record is
waiting, so a template can never replace the spectra of a region that is
still running. A template's first beat starts a new search region: it clears
the template-valid flag, sets the region-active flag and copies the
configuration (region size, energy floor, minimum mask count) into the
region's working copy. A template whose mask count is below the minimum is
refused, which ends the region at once with an error bit and no record.
The template-valid flag is set only when the splitter has stored the
spectra, and it is cleared again when the region's last tile has been
accepted, so the next region's tiles wait for the next template. The map
port is not ready while the flag is clear. The region-active flag is cleared
when the region record has been taken on ``res_``. Only a core reset or
memory test mode abandons a region before its end.

The switch from a region's last tile to the next region's first tile takes
the last tile's remaining passes, its tile and region records, the template's
128 beats, two forward passes and the split of 1,024 bins, about 7,000
cycles. It is counted once per region in the search time.

Clocks, resets and modes
------------------------

========= ========== ============ ==========================================
Clock     Port       Period       Domain
========= ========== ============ ==========================================
core      clk_core   8.333 ns     datapath, SRAMs, memory test
control   clk_ctrl   20 ns        register port, asynchronous to the core
shift     both ports 40 ns        scan shift, both ports driven by the tester
========= ========== ============ ==========================================

Each domain has its own active-low reset (``rst_core_n``, ``rst_ctrl_n``),
asserted asynchronously and released through its own ``reset_sync``, which
passes the port's reset straight through when ``test_mode`` is high, so that
scan shift can never reset the chains through a synchronizer. The domains
exchange configuration and status by four-phase request and acknowledge,
with two-flop synchronizers on the request and acknowledge and holding
registers without asynchronous reset for the data. The data is stable
whenever the receiving side samples it, because it changes only while the
request is low. After a reset of either domain the control registers send
every configuration word again, so both copies agree.

===== ================================ ================================== ===================
Mode  Constraints                      Case analysis                      Clocks
===== ================================ ================================== ===================
func  fncc_func.sdc                    test_mode 0, scan_en 0, bist_en 0  core 120, control 50 MHz
shift fncc_shift.sdc                   test_mode 1, scan_en 1             both 25 MHz
mbist fncc_mbist.sdc                   test_mode 0, scan_en 0             core 120, control 50 MHz
===== ================================ ================================== ===================

Every functional flip-flop is on one of eight scan chains, and so is every spare flip-flop that a change has taken. No chain mixes the two clock
domains or ends on a synchronizer's first stage. Each engine has its own
clock gate (``sg13g2_slgcp_1``, test enable from ``test_mode``), open only
while the engine advances.

Memory test mode is entered and left only with the datapath idle: its
request abandons the datapath, and ``bist_port`` holds every macro's enables
low for a cycle before and after A_BIST_EN changes, as the SRAM datasheet
requires. The BIST clock pin of each macro takes the same clock as its
functional clock pin.

Timing budgets
--------------

The core period of 8.333 ns loses 250 ps to setup uncertainty and 5% to
the late derate, which leaves about 7.67 ns of cell and wire delay between
flip-flops at the slow corner, or about 7.5 ns after the scan multiplexer.
The logic is pipelined to that figure. The butterfly and output multiplexer
of each feedback stage of the engines (a 17-bit add or subtract) must finish
in one cycle, because the transform fixes the delay lengths. Multipliers are
outside the feedback loops and take two pipeline stages. The peak picker
forms one score key every other cycle over two pipeline stages, so its
running best needs no multicycle path.

The port budgets are those of the requirements: 3.3 ns on the map port, 3.0
ns on the template port and 3.75 ns on the result port, each in and out,
counted from the mean clock arrival at the registers. The register port has
10 ns on ``clk_ctrl``. The memory test bus has half the core period and the
scan ports 40% of the shift period. Every port is driven by a
``sg13g2_buf_4`` and loaded with 20 fF. Every port is registered inside the
block, so the budgets leave about 4 ns for the port wire and one cell.

Floorplan
---------

The outline is a 2:1 rectangle with its northeast quarter removed for the
camera pre-processor. Utilization is the area of cells and macros over the
area of the L, 52%. The notch carries no rows, cells, wires or power grid,
and the LEF abstract describes the L. The floorplan script derives the
outline from the synthesized netlist. Flip-flops are counted at the area of
their scan twins, the cell area is raised by a growth factor of 1.18 for the
tie cells, port buffers, test bus buffers and repair buffers that placement
adds, and the nine SRAMs take 0.828 mm². The growth factor is the ratio of
the legalized cell area to the synthesized one, measured at detailed
placement, so that utilization there reads 52% within one point. The L is
three quarters of its 2:1 bounding box, so its height is

    H = sqrt((1.18 * cells + macros) / (0.52 * 1.5))

rounded up to two rows. At ``FFT_WIDTH`` 16 (44,697 cells) this gives a
bounding box of 3024.00 x 1512.00 um (4.57 mm², within the outline goal of
4.62 mm²), quarters of 1512.00 x 756.00 um and an L of 3.43 mm². The band
between the spectrum SRAMs is the quarter height less two macro heights,
373 um.

The SRAMs are placed only in R0 and MX, never rotated, because their pins lie
along one long edge on Metal2, and the pins always face logic.

- Northwest quarter: the transpose bank sits against the top edge. tr0 and
  tr1 are flush with the top (R0, pins down) and tr2 and tr3 lie below them
  (MX, pins up). The two rows face a pin channel of about 200 um that holds
  the transpose read and write registers, their clock buffers and the hold
  cells of the SRAM inputs. The channel opens east. The row engine fills the
  space east and south of the bank, the tile loader sits at the west edge
  under the bank, and the template loader at the notch's west edge.
- Southeast quarter: the spectrum bank sits in the east end. ms0 and ts0
  hang from the notch's south edge (R0, pins down), and ms1 and ts1 stand on
  the south edge (MX, pins up), so all four face one band of about 300 um
  that holds the multiplier, the splitter and the store registers. The band
  opens west.
- Southwest quarter: the column engine sits at the inside corner, between
  the transpose channel's mouth and the spectrum band's mouth. The
  normalizer, the energy SRAM (on the south edge, MX), the peak picker and
  the result port lie along the south edge, with the control registers and
  the memory test port beside their pins.

Channels between SRAM sides are at least 40 um wide and carry soft
placement blockages. The four streams that turn the inside corner (row
engine to transpose, transpose to column engine, column engine to the
spectrum band, multiplier to row engine) each have a register stage at both
ends.

========== ========================================== ========================
Interface  Edge                                       Ports
========== ========================================== ========================
map tiles  west                                       ``map_*``
templates  notch's west and south edges               ``tpl_*``
results    south                                      ``res_*``
registers  south                                      ``reg_*``
test       south                                      ``bist_*``, ``scan_*``, ``test_mode``
clocks     south, below the inside corner             ``clk_core``, ``clk_ctrl``, resets
========== ========================================== ========================

Signals are routed on Metal2 to Metal5, with pin access on Metal1. The power grid uses Metal5 and
TopMetal1, and TopMetal2 belongs to the chip.

Power grid
----------

Standard cells take Metal1 rails, joined by via stacks to TopMetal1 straps
at every crossing. The TopMetal1 straps run north to south over the whole L
and are the block's supply pins. Metal1 and Metal5 both run east to west, so
Metal5 could not feed the rails, and Metal5 straps run east to west over the
SRAMs only, crossing their Metal4 supply pins. Every macro gets at least one
Metal5 strap in each of its supply bands, because VDD! reaches only 38.8 um
from the pin edge while VDDARRAY! starts at 45.5 um. Static IR drop must stay
within 3% of the supply on each rail.

Clock tree
----------

``clk_core`` enters at the south edge below the inside corner, so the root
is central to the L. IHP cells allow a fanout of 8, clock buffers included,
so the tree's leaves are clusters of eight sinks at most. The SRAM clock
pins are hung on the tree after the register tree is built, with their
branch timed so that read data reaches the read registers with margin at the
slow corner. ``clk_ctrl`` has its own small tree in the southwest quarter.
No branch of the tree reaches more than 400 um from its driver. Where the
tree builder leaves longer branches, along the notch's west edge, repeaters
are added toward the far sinks. Each SRAM branch starts at a buffer beside
the driver of the net it taps, one SRAM to a tapped net, and gets repeaters
in the same way.

Power and clock gating
----------------------

The workload's power at the typical corner must stay at or below 70.5 mW,
10% under the 78.4 mW of release 1.0, with every other target as before.
Release 1.0 spent three quarters of its power in registers and their clock:
36.5 mW in flip-flops, most of it the clock pin's own power, and 23.6 mW in
the clock network, of which 14 mW in leaf buffers. Only the two FFT engines
were gated, and about 1,800 flip-flops that hold their value for most of the
workload were clocked in every cycle through a recirculating multiplexer.

Every bank of eight or more enable flip-flops that share a clock and a load
enable on ``clk_core`` or ``clk_ctrl`` is clocked through its own
``clock_gate``. Synthesis inserts the gates after flattening and then ties
each gate's test enable to ``test_mode``, so that every gate is open in
shift and capture. The gate's enable is the bank's load condition as the
RTL states it, and the enable flip-flops lose their recirculating
multiplexer. The memory test entry registers (address, data and bit mask,
137 flip-flops) load only while ``bist_port`` is out of its functional
state, which covers every cycle in which A_BIST_EN is high.
Registers that load in every cycle, including the FFT engines' own, are not
gated further. The equivalence check proves each gated bank against the RTL
with its gate taken as an enable.

================= ========== =========== ===== ==================================================================
Unit              Clock      Flip-flops  Gates Enables
================= ========== =========== ===== ==================================================================
peak picker       clk_core   597         19    ``write_slot`` per entry, stage and fit loads
top level         clk_core   431         13    memory test entry, result, pick, configuration and read-back loads
tile loader       clk_core   130         2     ``take`` and the shift condition
normalizer        clk_core   123         4     ``offset``, ``pending_load``, square and position loads
control registers clk_ctrl   120         5     ``cfg_start``, ``status_take`` and register writes
result port       clk_core   90          1     ``fill``
template loader   clk_core   49          3     ``take``, ``move`` and the mask sum load
transpose         clk_core   48          4     ``tr_in_valid``, ``read_start`` and exponent loads
pass sequencer    clk_core   37          5     slot, tile and region loads
top level         clk_ctrl   32          1     register read data load
splitter          clk_core   26          2     code and bin loads
multiplier        clk_core   21          2     ``take`` and the read address load
control registers clk_core   20          1     ``status_start``
================= ========== =========== ===== ==================================================================

The 57 gates cover 1,724 flip-flops. Flip-flops are counted under the
unit that names them. A gate that serves
registers of two units, because they share one enable, is counted under
both. The gates and
their banks are listed one by one in the Clock gates chapter, which the
synthesis script writes.

Each gate is placed after global placement at the middle of the registers
it clocks, and the tree builder gives it a subtree of its own and counts
the subtree's delay when it balances the tree above, so that gated and
ungated registers see the same latency. The gate latches its enable while
the clock is low, so the enable must settle before the clock reaches the
gate, which is earlier than at the registers by the subtree's delay
(0.4 to 0.8 ns at the slow corner). An enable
path therefore has about 7.67 - 1.05 * D - 0.2 ns at the slow corner for
a subtree delay D, against 7.5 ns for the multiplexer select it replaces.
The clock tree stage reports the worst enable slack at the slow corner
with the register latency, before routing, and the port register skew is
read on that database. SRAM clock branches tap only nets ahead of every
register bank's gate, and the tree stage stops on a tap behind one. The
configuration and status holding registers cross between the domains, and
their gates take the same enables as the multiplexers did, which follow
from the listed synchronizers.

Removing the multiplexers frees about 25,000 um2 of cells. The outline of
release 1.0 is kept, because the chip's floorplan holds it, and utilization
of the L after detailed placement drops from 52.1% to 51.2%, within its
one-point tolerance.

A bank can lie spread over the die, and its subtree then has long
branches. After routing, register clock pins over 0.18 ns at the slow
corner (about 135 ps at the typical corner, against 150 ps allowed) get a
buffer among them, and hold is repaired again.

Leaf buffers are ``sg13g2_buf_4``. A leaf drives at most eight clock pins
within 60 um, which ``sg13g2_buf_8`` served at twice the internal energy
per transition.

Memory test bus
---------------

The test bus registers drive SRAMs in all three banks. Every bus bit that
reaches more than one bank gets one buffer per bank at placement, at the
centroid of that bank's pins in its pin channel, and repair then buffers
only the trunks between the banks. Every SRAM test pin must meet the
smaller of 1.0 ns and its Liberty limit (0.595 ns at the slow corner).

Flight stepping
---------------

The flight stepping raises hold uncertainty to 60 ps at both corners and
cuts the maximum transition to 1.0 ns, with the clock tree, macros, pins and
grid frozen, and moves at most 3% of instances. The base flow therefore
repairs slew to 1.0 ns and hold with 60 ps of margin from the start, and
leaves room in the transpose channel and the spectrum band, where most hold
cells go. Hold buffers must stay under 8% of cell area after the ECO. The
ECO is a script on the signed-off base database with its own sign-off
configuration, which includes the same locked limits and adds its own
targets.

Spare cells
-----------

The base carries spare cells, so that a change found after the base layers
are made can reach the flight part in metal only. A late change of this
logic is of the size of a flag carried with each tile, a field cleared under
a new condition or a register read back with a new value. That takes a few
flip-flops and a few tens of gates, and each unit must find them close
enough that a new connection stays short against the 8.333 ns cycle. The
spares are therefore spread as clusters, each within about 150 um of every
point of the standard-cell area, rather than gathered in one place.

Each cluster occupies two stacked rows, 40.32 um wide, and contains:

============================ ===== ======================================
Cell                         Count Use
============================ ===== ======================================
``sg13g2_sdfrbpq_1``         2     flip-flop, the design's own scan flop
``sg13g2_nand2_1``           2     logic
``sg13g2_nor2_1``            2     logic
``sg13g2_inv_1``             2     logic, inverter pairs for hold
``sg13g2_xor2_1``            1     compare, conditional inversion
``sg13g2_mux2_1``            2     select, load enables
``sg13g2_a21o_1``            1     AND-OR, set and hold terms
``sg13g2_buf_4``             1     long connection or output drive
``sg13g2_dlygate4sd3_1``     1     hold delay
``sg13g2_tielo``             1     ties every input of the cluster
``sg13g2_tiehi``             1     constant 1 for a later change
============================ ===== ======================================

The standard-cell area is every row outside the blockages, so the 40 um
channels between SRAM ends, which carry soft blockages and only repair
buffers, are not part of it, while the transpose pin channel is. The
clusters stand on a square grid of 200 um pitch that starts 100 um from the
core's lower left corner, which leaves no point further than 141 um from a
grid point. Each grid point moves to the nearest spot where both rows run
clear of SRAMs, row halos, blockages and other clusters, and points with no
such spot within 100 um are dropped. Row points are then sampled every
10 um, and a cluster is added at the sample furthest from every cluster
until none lies beyond 150 um. The placer spreads logic at one target
density over those rows, so an even spread of clusters over them follows
the logic, and the SRAM areas and blocked channels get none. The plan was
made before any change was known, and no cluster is placed for one.

At the release 1.1 outline this gives 84 clusters (82 from the grid), 1,344
cells and 168 flip-flops, 23,166 um² or 2.4% of the cell area. Utilization
at detailed placement rises from 51.2% to 51.8%.

The spares are created after the power grid and before global placement,
placed FIRM, and every input is tied to the cluster's ``sg13g2_tielo``.
Outputs are left open. Gates, tie cells and the tie nets carry dont_touch,
so that repair, the tree builder and the flight ECO never take or resize
them. The flip-flops are left without dont_touch, which OpenROAD's tree
builder is known to stop on. Their clock, data, scan and reset pins are
tied low, so each one is held in reset with its output at 0, is on no
clock net, has no timed path that repair could work on, and is left out of
the scan chains. Timing reports list their 168 clock pins as unclocked. Names start with ``spare_``, then the cluster
number and the cell kind (``spare_12_mux21``), and the tie nets are
``spare_12_lo`` and ``spare_12_hi``.

A flip-flop is joined to the clock only by the change that takes it. The ECO
connects its clock pin to a leaf of the subtree that clocks the register
bank it joins, under the same clock gate, so that its load enable is the
bank's. Of those leaves it takes the nearest with fewer than eight sinks,
the kit's fanout limit to which the tree was built, so no SRAM branch is
used. Reset and scan pins are joined to the bank's reset net and into the
chain of the nearest flip-flop on the same leaf, in metal. The leaf then
carries one more clock pin (2.9 fF at the typical corner) and its wire, and
the new flip-flop's clock arrival is that leaf's, which the ECO and
sign-off time with the leaf's other sinks. Kept
on the tree from the start, the 168 flip-flops would have added 0.49 pF of
clock pin load, about 0.09 mW at 120 MHz, and 21 more leaves for the
builder to balance, with their buffers and wire. Their own internal power
comes on top: release 1.1 spends 29.1 mW of sequential power on 7,170
flip-flops, 4.1 uW each on average, so up to about 0.7 mW for the spares.
Left off the tree, they cost only leakage, about 0.3 uW for all 1,344
spare cells at the typical corner.
The cost of joining later is that a metal-only ECO changes the tree's sinks,
so its frozen comparison holds the tree's cells and places through the base
layers instead of the clock tree as a whole.

``scripts/spares.tcl`` lists the spares of any database by kind and quarter,
free or used, and fails if a spare of the start database has moved, been
resized or is missing.

RTL freeze
----------

The RTL in ``rtl/`` was frozen for release 1.0 at commit 791fc6b. Release
1.1 opened it once, for power, at commit 36af86e, where the memory test
entry registers of ``bist_port`` stopped loading in functional use, and it
is frozen again there. The clock gates of release 1.1 come from synthesis
and leave the RTL as it is.

Release 1.2 leaves the RTL of the base and flight as it is. Flight
revision 2 changes it only through ``eco/rev2_rtl.patch``, which make
applies to a copy.

The first full pass through routing and sign-off called for no RTL
change: the test read-back and the datapath reset, which missed timing
in that pass, meet it once the flow estimates wires at their extracted
capacitance. Every later RTL change needs a reason from a report, a review
or a failing test, given in its commit message, and continuous integration
runs the coverage check as well as the bench and mutants.
