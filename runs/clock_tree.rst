Clock tree
==========

``flow/cts.tcl`` built the clock trees on the legalized placement of the
third RTL revision (2978.64 x 1489.32 um, 57,562 cells after the tree),
with the slow and fast corners loaded and placement parasitics. Each SRAM
clock pin was taken off ``clk_core`` before the tree and hung on it after.

The tree builder split ``clk_core`` at the two engine clock gates and
balanced the gated trees against the free one with three delay buffers.

===================== ====== ============ ===========
Net                   Sinks  Leaf buffers Path depth
===================== ====== ============ ===========
``clk_core`` (free)   3,617  480          16 to 17
``u_row_fft`` gated   1,818  243          9 to 10
``u_col_fft`` gated   1,803  233          11 to 12
``clk_ctrl``          160    0            3
===================== ====== ============ ===========

The root of the register tree (``clkbuf_0_clk_core_regs``) is placed at
(1477, 703) um, 43 um below and 12 um west of the inside corner. The 7,011
``clk_core`` registers see 2.130 to 2.550 ns of latency at the slow corner,
and the 159 ``clk_ctrl`` registers 0.752 to 0.761 ns.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 3617
   [INFO CTS-0100]  Leaf buffers 480
   [INFO CTS-0102]  Path depth 16 - 17
   [INFO CTS-0036]  inserted 3 delay buffers

SRAM branches
-------------

Each SRAM gets its own ``sg13g2_buf_4`` beside its clock pins, fed from the
register tree at the first level, walking up from its nearest read
register, whose clock is 0.75 ns (the 0.6 ns lead and one buffer) ahead of
the mean of its read registers. The read slack is the worst setup slack
on ``A_DOUT`` at the slow corner.

======== =========== ================ ========== ==========
SRAM     A_CLK (ns)  Read regs (ns)   Lead (ns)  Read slack
======== =========== ================ ========== ==========
u_tr0    1.910       2.498            0.588      1.306
u_tr1    1.897       2.505            0.608      1.411
u_tr2    1.909       2.501            0.592      1.429
u_tr3    1.896       2.502            0.606      1.520
u_ms0    1.703       2.425            0.722      1.544
u_ms1    1.707       2.429            0.722      1.604
u_ts0    1.725       2.444            0.719      1.490
u_ts1    1.727       2.441            0.714      1.460
u_en     1.702       2.412            0.710      2.894
======== =========== ================ ========== ==========

With the SRAMs clocked ahead, the slow-corner hold of their inputs
(0.85 ns in the Liberty) no longer set the worst hold slack: before repair
it was -0.107 ns, at ordinary register paths, where placement at ideal
clocks had read -0.57 ns at the SRAM data inputs.

Repair and timing
-----------------

Repair held slew to 1.0 ns and hold to 60 ps above the base uncertainty. It
inserted 335 hold buffers (5,470 um2, 0.58% of the cell area) and resized
2 cells for setup. Each mode was then timed in a session of its own.

====== ======== ================ ================ ================
Mode   Corner   Before repair    After repair     After repair
                setup / hold     setup (ns)       hold (ns)
====== ======== ================ ================ ================
func   slow     -0.221 / -0.107  0.117            0.136
func   fast     2.823 / -0.077   2.831            0.060
shift  slow     not timed        4.688            0.136
shift  fast     not timed        6.857            0.060
mbist  slow     not timed        0.117            0.136
mbist  fast     not timed        2.686            0.060
====== ======== ================ ================ ================

The stage took 13 minutes on six threads. No slew, capacitance or fanout
violation was left at the 1.0 ns limit.

Faults on the way
-----------------

The first tree stopped at the engine clock gates, which placement marks
dont_touch.

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_row_fft.u_clock_gate.u_cell

With the flag dropped for the tree and set again for repair,
``repair_design`` stopped on the gate's enable (``RSZ-3006`` on
``u_col_fft.advance``). The gate has no other size, so the flag now stays
off from the start of the stage.

On an earlier placement, ``scan_en`` reached 7,877 pins through no buffer
(74 ns of slew), because every mode holds it constant and repair skips
constant nets. The stage now buffers ``scan_en``, ``test_mode`` and
``bist_en`` with their case analysis lifted, before the tree.

The first script repaired and reported the modes one after another in one
session. Once the shift mode bounded the held functional ports, memory test
mode read after it inherited those bounds and showed false failures.

.. code-block:: text

   global shift slow: setup -5.314 ns (tns -674.199), hold 0.126 ns (tns 0.000)
   global mbist slow: setup -5.314 ns (tns -685.525), hold 0.126 ns (tns 0.000)

The same session had read -0.392 ns in functional mode, which was read
first. Repair now
runs in the order func, mbist, shift, in which no mode inherits a bound
that it lacks, and the reports open one session for each mode. A repair
with all three mode pins free was also tried, and it timed ``scan_en``
from both clocks into every flop (-9.5 ns), so it was dropped.

Not checked
-----------

The figures rest on placement parasitics, which proved about half the
extracted wire capacitance (second_route). The typical corner was not
timed. The routed databases were built from the tree of an earlier form of
the script, which repaired the modes in the order func, shift, mbist under
the constraints of that time, on the placement just before this one. That
tree read +0.109 ns of setup and +0.060 ns of hold after repair.
