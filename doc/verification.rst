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
                                first two rising edges after its release
register handshake              ``reg_ack`` rises only while ``reg_req`` is high, falls only
                                after ``reg_req`` has fallen, and ``reg_rdata`` holds while
                                ``reg_ack`` is high
memory test mode                ``map_ready`` and ``tpl_ready`` are low from the third cycle
                                with ``bist_en`` high
memory read-back                ``bist_dout`` equals the bench's copy of the addressed word
                                at the fourth rising edge after the read is sampled, and
                                holds until the next read returns
=============================== ============================================================

Register reads are compared with the value that the Interface chapter
gives. A read of STATUS, ERROR or TILES is made only after the state it
reports has been stable for 60 control cycles, three times the stated lag.
A template is offered no sooner than 60 control cycles after the last
configuration write that it must see. A word of a macro is compared only in
the bits that the bench has written. What the Interface chapter leaves open
is not checked: ``scan_out``, the cycle in which ``tpl_ready`` rises after a
reset, and the depth of the result queue.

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

Test plan
---------

Every run checks every record and every port rule above. The table gives
what each run adds and the design-review findings that it covers. Regions
hold one to nine tiles except in ``region_size``, so that all ten runs take
about 470,000 core cycles, or a few seconds of Verilator, together.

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
                offered in the first cycle after every release, and the
                region number restarts at 0
reset_ctrl      ``rst_ctrl_n`` alone during traffic with a configuration word  R7, S4
                crossing, and with ``reg_req`` raised, with ``reg_ack`` high,
                after ``reg_req`` has fallen and on an idle port, each
                followed by an access in the first cycle after the release;
                the running region keeps its working copy, and the next
                templates see the reset MASK_MIN and FLOOR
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
                held back until a new template, and a second entry with a
                tile record waiting on ``res_ready``, which must still leave
                whole
images          a 7 x 1 region of all-zero, zero and constant, constant,       R2, R3, S3
                constant and dark, half-shadowed, textured and flat bright
                (mean 128, sigma 20) tiles against a template cut from the
                flat bright part, then an empty mask with MASK_MIN 0
region_size     a 17 x 1 and a 1 x 17 region, so that every bit of ``tile_x``, R5
                ``tile_y``, TILES and the tile count of the region record is
                used, the second with ``res_ready`` toggled pseudo-randomly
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
