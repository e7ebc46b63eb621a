Verification
============

The top-level testbench ``fncc_tb`` (``tb/fncc_tb.sv``) drives one instance
of ``fncc`` with its default parameters, named ``dut``, through its ports
only. It is written from the Interface chapter and checks every result
record against the reference model exactly. Each run is chosen by a plusarg
(``+test=NAME``) and ends with the line ``BENCH PASS``, or with ``BENCH
FAIL`` after the first twelve errors, after a watchdog expires or at the end
of a run with any error.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (8.333 ns when it is
absent) and ``clk_ctrl`` at 20 ns. The control clock starts at an offset
formed from the run's name, so that every run meets a different phase
between the two clocks. Both resets are asserted at the start with both
clocks running and are released in an order that depends on the run.

Inputs are driven on the falling edge of their clock and outputs are
sampled on the rising edge, so a transfer is seen exactly as the block sees
it. An agent for each of the map and template ports sends queued jobs: a
tile or a template of 128 beats, optionally with a pause at one beat, short
irregular gaps, a missing or an extra ``last``, or a stop after some beats.
The result port's ``res_ready`` is held high, held low, toggled
pseudo-randomly, or lowered after a given number of beats. Register accesses
and memory test accesses are made by tasks of the test itself.

When the last beat of a tile is taken, the tile's expected record is queued,
followed by the region record after the region's last tile. Every beat on
``res_`` is compared in full, ``res_last`` included, with the head of that
queue. A core reset empties the queue, because every record in flight is
dropped. Memory test mode leaves it alone, because queued records are still
sent.

Checks
------

The checks below run in every run, on every cycle.

=============================== ============================================================
Check                           Rule
=============================== ============================================================
records                         every result beat equals the model's, in order, and no beat
                                is offered while no record is due
result handshake                ``res_valid``, ``res_data`` and ``res_last`` hold until the
                                beat is taken, unless a core reset intervenes
latency                         a tile record's last beat leaves at most 6,000 cycles after
                                the tile's last beat while ``res_ready`` has stayed high
map rate                        beat ``b`` of a tile is taken no sooner than ``8*(b-1)``
                                cycles after beat 0
map admission                   ``map_ready`` is low from a core reset, memory test mode, a
                                template's first beat or a region's last tile until a
                                template that is not refused has been taken whole
template admission              ``tpl_ready`` is low from the last beat of an accepted
                                template until its region record has been taken, and while
                                any record is due
core reset                      ``map_ready``, ``tpl_ready`` and ``res_valid`` are low while
                                ``rst_core_n`` is low and at the first two rising edges after
                                its release
control reset                   ``reg_ack`` is low while ``rst_ctrl_n`` is low and at the
                                first two rising edges after its release, and tpl_ready is
                                low, unless a template is between its first and last beat,
                                from the fifth rising edge of ``clk_core`` after
                                ``rst_ctrl_n`` falls until its release
configuration loss              STATUS reads ``config_done`` 0 from the fifth rising edge of
                                ``clk_ctrl`` after ``rst_core_n`` falls until six control
                                cycles before its release, in every core reset of 30 control
                                cycles or more
configuration restore           STATUS reads ``config_done`` 50 control cycles after
                                power-on and after each reset in ``reset_core``,
                                ``reset_ctrl`` and ``crossing`` that no configuration write
                                or further reset follows, and 17 control cycles after each
                                such release of ``rst_core_n`` alone
register handshake              ``reg_ack`` rises only while ``reg_req`` is high, falls only
                                after ``reg_req`` has fallen, and ``reg_rdata`` holds while
                                ``reg_ack`` is high
memory test mode                ``map_ready`` and ``tpl_ready`` are low from the third cycle
                                with ``bist_en`` high, and at the first rising edge that
                                samples ``bist_en`` low and the nine edges after it
memory read-back                ``bist_dout`` equals the bench's copy of the addressed word
                                at the fourth rising edge after the read is sampled, and
                                holds until the next read returns
=============================== ============================================================

The exit from memory test mode is counted from edge 0, the first rising
edge that samples ``bist_en`` low. In ``mbist`` a template and a tile are
offered before the third exit, when every region has ended and no record is
due, and the template's first beat must be taken at exactly edge 10. The
tile waits until the template spectra are stored. The unit bench of
``bist_port`` (``tests/unit/bist_port/run.py``) checks every exit edge up
to edge 10. A_BIST_EN falls at edge 3, and at edge 7 ``datapath_rst_n``
rises while ``bist_hold`` and ``bist_active``, the source of
``STATUS.bist``, fall. A read held on the test bus from the cycle in which
``bist_en`` falls must be dropped, so no ``mbist_men`` bit is high at any
exit edge, and the transpose buffer's macro enables are low at edges 2 and
3. With the exit counter of ``bist_port`` loaded with 1 instead of 0 in the
test state, which ends the exit one cycle early, ``mbist`` and ``crossing``
fail with ``tpl_ready`` high at edge 9 and the unit bench fails at edges 2
and 6.

After a control reset the bench reads STATUS back to back. A read that
shows ``config_done`` 0 proves that the words had not all reached the core
20 control cycles before it, because no word is written during these
resets, so tpl_ready must have stayed low for a template's first beat until
then. The 17 control cycles after a core reset are the block's own figure,
below the Interface chapter's 50.
``tests/unit/control_regs/crossing_times.py`` simulates ``control_regs``
with the block's reset synchronizers at 600 random clock phases and reset
times, and found ``config_done`` at most 13.99 control cycles after a core
reset and 14.99 after a control reset (run crossing_times). In the same
trials, 200 random writes each reached the core copy at most 10.7 control
cycles after their acknowledge, and in 12 core resets per trial, some
shorter than a ``clk_core`` cycle, the core copy held every value written
before the release, including those written during the reset, when
``cfg_done`` rose. After 2,000 core resets shorter than a ``clk_core``
cycle, ``config_done`` read 1 at most 14.96 cycles after the release (run
crossing_times). The bench's read at 17 cycles is sampled 18.5 to 19.5
cycles after the release.

The control side sends the words again only on a status word that is
certain to be new. A sender that misses the core reset learns of it only
from the status words (mutant 110 of the default draw). It reads
``config_done`` 1 during the reset, and in the 600 trials it read 1 later
than 17 cycles after the release in 248. Mutant 7 lets the sender act on
the last status word received by the end of a round, which may be older
than the round, instead of waiting for two new ones. It then sends the
words twice and reads 1 21.0 to 24.9 cycles after the release, but only
after about one in seven core resets shorter than a ``clk_core`` cycle (84
of 607 in 200 trials of the reset test) and after no longer one.
``reset_core`` and ``crossing`` therefore each end their lone core resets
with 24 such pulses, whose delays spread them over the status handshake.

Register reads are compared with the value that the Interface chapter
gives. A read of STATUS, ERROR or TILES is made 20 control cycles after the
state it reports last changed, which is the stated lag, and a template is
offered 20 control cycles after the last configuration write that it must
see. A word of a macro is compared only in the bits that the bench has
written.

In ``crossing`` a poller reads STATUS, ERROR and TILES back to back while
traffic runs. The bench keeps each reported field with the time from which
its value is certain, taken from the port events in the table below, and
compares a read only when that time lies 20 control cycles or more before
the read's request. A read that shows a change too late, or one that shows
it before its event, therefore fails. The run fails when any field was never
compared.

============= ========================================== ======================================
Field         Certain from                               Unknown from
============= ========================================== ======================================
tpl_valid     0 at a template's first beat, 1 at a       the template's last beat, the first
              tile's first beat, 0 at the last beat of   beat of the region's last tile and
              the region's last tile and ten cycles      memory test entry
              after ``bist_en`` falls
region_active 1 at a template's first beat, 0 when the   the last beat of a refused template and
              region record's last beat is taken         memory test entry during a region
config_done   1 after the power-on check                 a reset
bist          1 three cycles after ``bist_en`` rises, 0  the first cycle after each edge of
              ten cycles after it falls                  ``bist_en``
ERROR         ``map_frame`` at the 128th beat of a tile  the first beat of that tile
              with a wrong ``map_last``
TILES         0 at a template's first beat, ``k+1`` at   the first beat of tile ``k`` and the
              the last beat of tile ``k``                end of the region
============= ========================================== ======================================

What the Interface chapter leaves open is not checked: ``scan_out``, the
cycle in which ``tpl_ready`` rises after a reset, the depth of the result
queue, when ``STATUS.busy`` changes and when ``STATUS.tpl_valid`` is set
after a template. No run raises ``test_mode`` or ``scan_en``, because the
chapter gives no behaviour for them beyond the scan chains.

Case files
----------

``model/gen_cases.py`` builds every run's inputs from fixed seeds, calls the
reference model for the expected records and writes four files for each run
into ``tests/cases``. It reads the default ``FFT_WIDTH`` from
``rtl/fncc.v``. Running ``python3 model/gen_cases.py`` again writes the same
bytes.

================= ============================================================
File              Contents
================= ============================================================
``NAME_plan.hex`` eight 32-bit words for every search region, in the order of
                  the table below
``NAME_tpl.hex``  templates, 128 words of 32 bits each, as sent on ``tpl_``
``NAME_map.hex``  one image for each region, 64-bit words of eight pixels,
                  from which the bench cuts the tiles
``NAME_exp.hex``  expected records of every region in 64-bit words, two for
                  each tile in raster order and then nine for the region
                  record
================= ============================================================

A region of ``w`` by ``h`` tiles is stored as an image of ``16*w + 16`` by
``16*h + 16`` pixels, since tiles step by 16 pixels.

==== ==============================================================
Word Plan entry
==== ==============================================================
0    value written to REGION
1    value written to FLOOR
2    value written to MASK_MIN
3    template number in ``NAME_tpl.hex``
4    first word of the region's image in ``NAME_map.hex``
5    first word of the region's records in ``NAME_exp.hex``
6    tiles of the region after clamping, width (7:0) and height (15:8)
7    1 when the model refuses the template
==== ==============================================================

The region number inside each expected record follows the run's own
sequence of templates and core resets, so the plan and the test procedure
in the bench must be changed together.

Running a test
--------------

From the project's root, with the kit's SRAM models:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal +define+FUNCTIONAL +1364-2005ext+v \
       --top-module fncc_tb --Mdir build/bench/obj -o fncc_tb \
       tb/fncc_tb.sv tb/sg13g2_slgcp_1.v rtl/*.v \
       $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/bench/obj/fncc_tb +test=workload +period_ns=8.333

``tb/sg13g2_slgcp_1.v`` stands in for the kit's clock gate cell, whose
Verilog model uses primitives that Verilator does not read. Sign-off builds
the bench with its own cell models and does not use it. The bench reads its
case files by paths relative to the project's root, so it must be started
there.

Each unit testbench runs with ``python3 tests/unit/UNIT/run.py``, and
``make ci-units``, part of ``make ci``, runs all of them and fails when any
one does.

Test plan
---------

Every run checks every record and every port rule above. The table gives
what each run adds and the design-review findings that it covers. Regions
hold one to nine tiles except in ``region_size``, so that all eleven runs
take about 690,000 core cycles, or a few seconds of Verilator, together.

=============== ============================================================== ===============
Run             Scenario                                                       Findings
=============== ============================================================== ===============
workload        two regions (3 x 3 and 2 x 2 tiles) at full rate, with the     R1, R4, R5,
                second template and its configuration sent while the first      R13
                region runs, and the three figures below
backpressure    a 4 x 2 region with ``res_ready`` low for 20,000 cycles after  R6
                the first record, then toggled pseudo-randomly; the map port
                must hold a tile back for 8,000 cycles and must not admit
                every tile of the region
map_gap         a 2 x 2 region with a pause of 6,000 cycles inside tile 1 and  R5, S2
                one of 6,000 cycles before tile 3, irregular gaps in tile 2
                and in the template, and the next region's template waiting
                through the pauses
one_tile        a one-tile region, a template offered while its tile is in     R3, R5, S1
                flight, a 2 x 1 region, a refused template (31 mask bits
                against 32) with a tile waiting behind it, then a template
                with exactly 32 mask bits
reset_core      ``rst_core_n`` alone while a template is transformed with a    R7, S4
                tile waiting, in mid-tile, with a record waiting on
                ``res_ready`` and the next tile in flight, between the beats
                of a tile record, inside a region record, inside a template
                and with a template waiting for the configuration; a beat is
                offered in the first cycle after every release, the region
                number restarts at 0, and ``config_done`` is read back after
                every release that no reset follows at once; then six resets
                of the idle block, 30 to 85 control cycles long, at six phases
                of the two clocks, and 24 of 0.4 to 7.6 ns, each followed by
                the 17-cycle read; then, at five phases of the two clocks and
                over REGION 2 x 1, FLOOR 0 and MASK_MIN 100 in the core,
                REGION 1 x 1, FLOOR 0xFFFFFFFF and MASK_MIN 1 written back to
                back 3 to 23 control cycles into a core reset of 100 to 220
                control cycles, with a template of 50 mask bits and one tile
                offered from the release, which must be accepted and give an
                empty one-tile region; and at five more, FLOOR written twice
                (0xFFFFFFFF and 0, in either order) in a core reset of 150 to
                250 control cycles, with a full-mask template offered from the
                release, whose records must follow the second value
reset_ctrl      ``rst_ctrl_n`` alone during traffic with a configuration word  R7, S4
                crossing, and with ``reg_req`` raised, with ``reg_ack`` high,
                after ``reg_req`` has fallen and on an idle port, each
                followed by an access in the first cycle after the release;
                ``config_done`` is read back after the resets that no write
                follows, the running region keeps its working copy, and the
                next templates see the reset MASK_MIN and FLOOR; then, with
                REGION 0x0101 and MASK_MIN 1 in the core and the block idle,
                a template of ten mask bits offered four control cycles into
                a reset of 100 control cycles and another offered at the
                release of a reset of five, each of which must wait and be
                refused against the reset MASK_MIN with no record, and the
                tile behind it taken by the next region
registers       reset values, every field with clamping of REGION, read-only   S4
                registers, all unlisted addresses, W1C of each ERROR bit
                (``tpl_frame``, ``map_frame`` with a missing and an early
                ``map_last``, ``tpl_refused``), STATUS while a template loads,
                with a tile in flight, between tiles and after the last tile,
                TILES, regions written with a zero width and a zero height,
                a write during a region that changes only the next one,
                masks of two and four pixels (``eE`` of 0 and 2) with FLOOR
                one below the best energy, and a full mask refused by
                MASK_MIN 257
mbist           entry in mid-tile, accesses from the eighth cycle, walking     R8
                addresses, walking data bits and bit masks on all nine
                macros, enables without ``bist_men``,
                address aliasing of ``u_en``, unused selects, exit, tiles
                held back until a new template, a second entry with a tile
                record waiting on ``res_ready`` and a third after the first
                beat of a region record, both of which must still leave whole,
                then a template and a tile offered across the third exit, the
                template taken at the tenth edge after ``bist_en`` is sampled
                low
images          a 7 x 1 region of all-zero, zero and constant, constant,       R2, R3, S3
                constant and dark, half-shadowed, textured and flat bright
                (mean 128, sigma 20) tiles against a template cut from the
                flat bright part, then an empty mask with MASK_MIN 0
region_size     a 17 x 1 and a 1 x 17 region, so that every bit of ``tile_x``, R5
                ``tile_y``, TILES and the tile count of the region record is
                used, the second with ``res_ready`` toggled pseudo-randomly
crossing        a 3 x 1 region with a pause of 3,000 cycles and a missing      R7, S4
                ``map_last`` before tile 1, then memory test mode with nothing
                in flight, while the poller above checks every read of STATUS,
                ERROR and TILES against the lag; then a core reset alone, four
                more of 40 to 79 control cycles at four phases of the two
                clocks and 24 of 0.4 to 7.6 ns, ``config_done`` read back 17
                control cycles after each release, and a 1 x 1 region
                numbered 0; then, at five phases
                of the two clocks, the writes MASK_MIN, REGION, FLOOR
                0xFFFFFFFF, MASK_MIN, REGION, REGION and the writes REGION,
                MASK_MIN, REGION, MASK_MIN, FLOOR, REGION, MASK_MIN, REGION,
                MASK_MIN, REGION, MASK_MIN back to back, and a full-mask
                template taken 22 control cycles after FLOOR's acknowledge,
                whose tile of mean 128 and sigma 20 must be empty under the
                new FLOOR
=============== ============================================================== ===============

The workload run prints three figures. ``tile_interval_cycles`` is the
longest interval between the first beats of consecutive tiles of one
region, ``peak_latency_cycles`` the longest time from a tile's last beat to
the last beat of its record, and ``template_switch_cycles`` the time from the
last beat of the first region's last tile to the first beat of the second
region's first tile. The run fails when the interval exceeds 4,400 cycles or
when a search of 32 x 32 tiles, ``(tile_interval * 1024 +
template_switch) * 8.333 ns``, reaches 38 ms.

No run sets ``ERROR.overflow`` or a tile record's overflow flag, because the
arithmetic cannot wrap for an accepted template (see the Arithmetic
chapter), so no input reaches them.

Revision 2
----------

The bench of flight revision 2 is ``eco/rev2_bench.patch``, applied after
``eco/rev2_rtl.patch`` to the copy that ``make rev2-src`` builds. It
expects ID 0x464E4302 and frame 1 on the tiles that the existing runs send
misframed (``reset_ctrl``, ``registers`` and ``crossing``), reads its case
files from the tree that holds it, and adds a twelfth run, ``test=frame``:

- the ID read;
- a region of six tiles in which tile 1 has map_last one beat early and
  tile 3 one beat late, so that it lands on tile 4's first beat and tile 4
  is misframed too, with good tiles before, between and after them, and
  records held back by res_ready for a while;
- a region whose first tile is empty with a second map_last and whose last
  tile has none;
- memory test entered with two misframed records queued, one still in the
  picker;
- a core reset with a misframed record waiting and a misframed tile in
  flight, then a misframed first tile after the reset and good tiles;
- ``ERROR.map_frame`` read and cleared after each step.

Apart from the model's expected words, a watch in the bench checks bit 55
of every tile record, the zero fields of misframed ones, and that no
misframed tile and no bit 55 appear in a region's list. The unit benches of
the peak picker, the result port and the control registers are patched
with the change. On the patched copy the bench passes, coverage is 95.78%
of lines and 95.83% of branches, and the default mutant draw catches 28 of
30 and 19 of 20, with the same three survivors as revision 1 and no mutant
in the new logic. Hand-made mutants of the frame logic were caught (a
beat-0 error sent to the wrong slot, frame not cleared at a tile's start,
the picker reloading frame every cycle) except frame not cleared in memory
test, which the clear at the next tile's start hides. A source that sends a
tile truly one beat short or long, shifting every later tile of its region,
is not tested, because the bench ties its expected records to the tiles it
sends.

Mutants
-------

Sign-off draws mutants from the RTL and counts one as caught when a run
fails or hangs. The mutants below survive every run of the default draw or
of seed 2, because nothing that they change reaches a port.

=============================================== =========================================================
Mutant                                          Why no port shows it
=============================================== =========================================================
``A_BIST_REN`` of ``u_ts0`` held high           A test write then also reloads the macro's read
                                                register. ``bist_dout`` is loaded only for a test read,
                                                and that read reloads the register two cycles before
                                                ``bist_dout`` samples it. The datapath reads the macro
                                                only after reads of its own.
bit 1 of ``factor_3`` held low in the           Only the digit pattern 111 changes, from zero to a
negative-digit term of the column engine's      negative zero, whose inverted row and carry add up to
``digits_3``                                    the same product.
``sums_addr`` of the normalizer loaded in       The column engine delivers bins ``2m`` and ``2m+1`` in
every cycle                                     consecutive steps, with equal bits 3:0 and the same
                                                transform, so the address loaded after an offset is the
                                                offset's own. The same enable also drives the clock
                                                gate of ``sums_s1``, ``sums_s2`` and ``sums_addr``.
                                                With that gate held open for all three, on a copy of
                                                the RTL, the workload, one_tile and crossing runs
                                                fail with 12 errors each.
``overflow_event`` held low                     No input makes a tile record overflowed.
``best_key`` also loaded when ``pick_first``    No key of the previous tile is still in the picker's
arrives                                         stream when a tile's first offset arrives, and the
                                                tile's first winning offset overwrites ``best_key``.
``out_last`` of the column engine not           It differs only while the engine is stopped with a last
qualified by ``out_valid``                      point at its output, which needs a gap in the column
                                                input while a pass enters. The transpose buffer feeds
                                                every column pass without a gap, whatever the ports do.
buffer B of the transpose read whenever it is   The extra reads only reload the macro's read register
not written                                     after the register has been sampled for the reads that
                                                the column passes ask for.
=============================================== =========================================================

Own checks
----------

Five scripts check what sign-off does not measure: the scan chains in shift
mode, unknown values at the control outputs after reset, the area of the
hold buffers, the latency and skew of the clock tree and the antenna ratios
of the GDS with the SRAMs' own metal and gates. Each runs from the
project's root on the database or netlist that it is given, prints its
figures and ends with the line ``NAME: PASS`` or ``NAME: FAIL``. It exits
with status 1 on a failure and also when it cannot run. Netlists written
from a database, the generated testbenches and extracted parasitics are
placed in ``build/owncheck/``.

.. code-block:: sh

   python3 scripts/scan_shift.py build/flow/route.odb
   python3 scripts/reset_xcheck.py build/flow/synth.v
   CHECK_DB=build/flow/route.odb openroad -no_init -exit scripts/hold_share.tcl
   CHECK_DB=build/flow/route.odb openroad -no_init -exit scripts/clock_tree.tcl
   python3 scripts/antenna_gds.py build/flow/final.gds build/owncheck/base/antenna

========================= ============================= =================================================
Script                    Input                         Fails when
========================= ============================= =================================================
``scan_shift.py``         database or netlist           a chain is broken or empty, or shifts a wrong bit
``reset_xcheck.py``       database or netlist           a checked output is unknown
``hold_share.tcl``        database after hold repair    hold buffers exceed 8% of the standard-cell area,
                                                        or no hold buffer can be found
``clock_tree.tcl``        database after the clock tree a latency cannot be computed
``antenna_gds.py``        GDS of a routed database      a gate's metal breaks an antenna ratio, or the
                                                        deck does not run to its report
========================= ============================= =================================================

Netlist simulation
~~~~~~~~~~~~~~~~~~

Both simulations run in Icarus with the kit's cell and SRAM models. A
database is written out by OpenROAD without its fill cells. Icarus does not
accept the specify blocks of the kit's cell models, so the scripts simulate
a copy without them, in which each flip-flop output changes 0.1 ns after its
clock edge. In a zero-delay simulation a flip-flop late on the clock tree
could otherwise take the new value of its neighbour.

Scan shift
~~~~~~~~~~

The script traces every chain in the netlist from ``scan_in[i]``, through
each scan flip-flop from SCD to Q, to ``scan_out[i]``. Buffers, hold delay
cells and inverters on the way are followed. A chain that forks, loops or
does not reach its output fails before any simulation. The testbench holds
``test_mode`` and ``scan_en`` high and both resets high, and drives
``clk_core`` and ``clk_ctrl`` with one 25 MHz clock. In test mode each
engine's clock gate passes the clock and each ``reset_sync`` passes its
port's reset straight through.

A pseudo-random sequence is shifted into all eight chains at once for the
longest chain's length plus 100 cycles. A chain passes when the 100 bits at
its ``scan_out`` that follow exactly its traced length in cycles equal the
bits sent, inverted where the chain holds an odd number of inverters. A
chain of length 0 fails.

Antenna ratios on the GDS
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check reads the SRAMs from their abstracts, without
the macros' own wires and gates, so it cannot judge a net that reaches an
SRAM in full. The kit's
KLayout antenna deck reads the whole GDS, but it clears a gate once a diode
or driver joins its net on any layer. ``antenna_gds.py`` writes a copy of
the kit's deck into its output folder in which a layer's ratio is cleared
only where a diode or driver joins the gate's metal on that layer or below,
as the wafer has it while the layer is etched, and runs it on the GDS with
the top cell ``fncc``. Any item in the report fails, as do a kit deck whose
text no longer takes the three edits, a KLayout error or time-out, and a
report without the five ``Ant.b`` rules of Metal1 to Metal5. One database
took 12 to 15 minutes with four threads in run sram_diodes.

``tests/antenna/run.py`` (``make ci-antenna``, run in CI) draws three
layouts with a 1 um2 gate whose contact meets a 250 um2 Metal1 strip. The
check must fail the one without a diode and the one whose diode joins the
strip only through Metal2, each on ``Ant.b_Metal1``, and pass the one whose
diode sits under the strip.

Reset from an unknown state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench gives no initial value, so every flip-flop and SRAM word
starts unknown. Both resets are low from the start with both clocks
running (``clk_core`` at 8.333 ns, ``clk_ctrl`` at 20 ns) and are released
together at 203 ns, away from either clock edge. Every other input is held
low, which is its idle value. Each output below is sampled at every falling
edge of its clock from 100 ns until the release and again from 100 ns after
the release until 10 us. Any X or Z bit fails the check. The control domain
sends its configuration again after the release, so ``tpl_ready`` rises
within that time, and the script prints when it did.

============= ==============================================================
Output        Expected after reset
============= ==============================================================
``map_ready`` low, since no template is loaded
``tpl_ready`` low in reset, high once the configuration has been received
``res_valid`` low, since no record is due
``res_last``  known, because it is sampled with ``res_valid``
``reg_ack``   low, since no request is made
``bist_dout`` known, because the Interface chapter makes no exception for it
              before the first read
============= ==============================================================

``res_data`` and ``reg_rdata`` are not checked, because they are defined
only while ``res_valid`` or ``reg_ack`` is high. ``scan_out`` is left open
by the Interface chapter outside shift mode.

Hold buffer share
~~~~~~~~~~~~~~~~~

The share is the cell area of the hold buffers over the standard-cell area,
and must not exceed 8% after the flight ECO. A hold buffer is an instance
named ``hold`` followed by a number, which is the name that
``repair_timing -hold`` gives every buffer it inserts. A delay cell that an
ECO inserts by hand must be named the same way, with ``insert_buffer
-buffer_name``, or it is not counted. Delay cells under other names are
counted and printed as a note. The total is the area of every standard cell
except fill, decap and antenna cells, and the SRAMs are left out. A database
without any hold buffer fails, because its hold buffers cannot be told
apart from other cells.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The database must hold a clock tree (instances named ``clkbuf_*``), so
``cts.odb`` or a later one. It is timed as the flow times it after the
tree, with the slow and fast Liberty as two corners,
``constraints/fncc_func.sdc`` read after ``clock_tree_built`` is set, and
propagated clocks. A routed database is extracted with the kit's rules,
scaled by 1.12 for the slow corner and 0.88 for the fast one as in the
route stage. Otherwise placement parasitics are estimated.

For each clock and corner the script prints the latency of the rising edge
at the registers' clock pins and, for ``clk_core``, at the SRAMs' A_CLK
pins: the least, the largest and the mean, and the skew as the largest less
the least. Each latency is taken midway between the early and the late
arrival, which removes the 5% derates. The SRAM pins are listed apart,
because their branches are tapped ahead of the register tree on purpose.
No limit is set for these figures. The script fails only when a pin has no
arrival of its clock, or when a register is clocked by neither clock or by
both. A spare flip-flop that no ECO has taken is off the tree by design
(Spare cells in the specification): it is counted apart and passes only
with its clock pin on a tie-low cell. The release 1.2 run found that the
script had counted the 168 free spares as unclocked; with a spare's clock
pin left open, or a functional flip-flop's, it fails (run release_1_2).
