Power breakdown of release 1.0
==============================

fncc draws 78.4 mW on the bench workload at the typical corner. This run
splits that figure by unit, by group, by clock branch and by register bank
to order the candidate power fixes. Nothing was rebuilt or rerun. The
script read the output of the sign-off run on the base database of
release 1.0 (run release_1_0, ``signoff run signoff/fncc.toml --release``
at commit 30da8e0, SIGNOFF PASS), kept with the routed netlist of that
database in the release's build folder, here named ``r10``:

.. code-block:: text

   python3 scripts/power_breakdown.py r10/signoff/fncc r10/flow/final.v -o tables.rst

It takes 10 seconds. The power figures are the sign-off tool's own
per-instance results (``power/instances.tsv``, OpenSTA on the routed
database with the extracted parasitics and the activity of the workload),
and the toggle rates and probabilities are the activity it annotated
(``activity/activity.tcl``). The tool reported:

.. code-block:: text

   power: 78.35 mW on the run test=workload, mode func, corner typ_1p20V_25C
   power_mw 78.353  internal 60.255  switching 18.081  leakage 0.017
   clock 23.587  sequential 36.504  combinational 9.816  macro 8.446
   note: activity comes from a run without cell delays, so glitch power is left out

Units and groups
----------------

A register, SRAM or clock gate belongs to the unit named by the first part
of its hierarchical name, and to ``top`` if it has none (link stages, SRAM
read registers, memory-test registers, status registers). Tie cells are
named after the register they tie and go with it. Every other flat cell is
attributed through the netlist to the registers, SRAM inputs and clock
gate enables it reaches first in its fan-out, each reached pin weighing
the same. A cell whose fan-out reaches only output ports is attributed the
same way by its fan-in, and the 8 cells that reach neither go to ``top``.
A clock tree cell is shared among units in proportion to the register and
SRAM clock pins below it. The clock tree is traced from ``clk_core`` and
``clk_ctrl`` through buffers, inverters and the two clock gates, and its
total equals the tool's clock group (23.587 mW). The sequential,
combinational and SRAM columns carry internal and switching power, and
leakage is a column of its own, so these three read a few uW below the
tool's groups.

================= ========== ============= ============= =========== ======= ======
Unit              sequential clock network combinational SRAM macros leakage total
================= ========== ============= ============= =========== ======= ======
u_row_fft         10.243     5.026         3.624         0.000       0.003   18.895
u_col_fft         7.791      3.739         2.838         0.000       0.003   14.370
top               6.756      6.093         0.927         0.000       0.003   13.779
u_multiplier      2.843      1.889         1.530         3.674       0.003   9.938
u_transpose       1.427      1.379         0.338         4.591       0.001   7.736
u_picker          3.029      2.170         0.102         0.000       0.001   5.303
u_normalizer      1.644      1.168         0.328         0.179       0.001   3.321
u_tile_loader     0.694      0.474         0.077         0.000       0.000   1.246
u_control_regs    0.450      0.445         0.010         0.000       0.000   0.906
u_sequencer       0.425      0.327         0.001         0.000       0.000   0.754
u_result_port     0.425      0.311         0.000         0.000       0.000   0.737
u_template_loader 0.335      0.245         0.006         0.000       0.000   0.587
u_splitter        0.306      0.225         0.024         0.000       0.000   0.555
u_bist_port       0.116      0.083         0.001         0.000       0.000   0.199
u_core_reset      0.010      0.007         0.000         0.000       0.000   0.018
u_ctrl_reset      0.005      0.005         0.000         0.000       0.000   0.009
total             36.499     23.586        9.807         8.444       0.017   78.353
================= ========== ============= ============= =========== ======= ======

Tool total 78.353 mW, units 78.353 mW. Flat combinational cells attributed by fan-in 389, fan-out 45816, name 4856, top 8.

The two FFT engines take 33.3 mW, 42% of the total, and ``top`` is third
with 13.8 mW. 1,824 of the 7,170 flip-flops are enable flip-flops. Apart
from the two FFT engines, each behind its own clock gate, every flip-flop
is clocked on every cycle of ``clk_core`` or ``clk_ctrl``.

Clock network
-------------

Each tree (a clock port or an FFT clock gate) is cut into eight branches
by splitting its heaviest node until there are eight. The branch power is
that of the cells below the branch root, gated trees left out. The ten
largest branches follow, then the four trees.

============================= ================================ ===== ====== ===== =======================================================
Tree                          Branch                           Cells mW     Sinks Units below
============================= ================================ ===== ====== ===== =======================================================
clk_core                      clkbuf_2_1_0_clk_core_regs       259   3.581  772   top 296, u_transpose 253, u_sequencer 89, 8 more
clk_core                      clkbuf_3_7_0_clk_core_regs       141   1.747  352   top 302, u_splitter 30, u_multiplier 20
clk_core                      clkbuf_3_6_0_clk_core_regs       119   1.733  460   u_multiplier 327, top 104, u_splitter 29
clk_core                      clkbuf_3_0_0_clk_core_regs       113   1.705  508   u_picker 294, u_normalizer 78, top 64, 3 more
clk_core                      clkbuf_3_5_0_clk_core_regs       122   1.697  446   top 227, u_multiplier 104, u_template_loader 56, 4 more
clk_core                      clkbuf_3_4_0_clk_core_regs       116   1.686  481   u_normalizer 156, u_tile_loader 106, top 82, 5 more
clk_core                      clkbuf_3_1_0_clk_core_regs       109   1.682  504   u_picker 238, top 150, u_normalizer 101, 3 more
u_row_fft.u_clock_gate.u_cell clkbuf_3_2_0_u_row_fft.gated_clk 59    0.640  201   u_row_fft 201
u_row_fft.u_clock_gate.u_cell clkbuf_3_6_0_u_row_fft.gated_clk 56    0.632  219   u_row_fft 219
u_row_fft.u_clock_gate.u_cell clkbuf_3_0_0_u_row_fft.gated_clk 53    0.631  216   u_row_fft 211, top 5
all branches                                                   1929  23.045 7179
============================= ================================ ===== ====== ===== =======================================================

============================= ===== ====== ===== ======== ==========
Tree                          Cells mW     Sinks Branches Clock duty
============================= ===== ====== ===== ======== ==========
clk_core                      1006  14.320 3523  8        1.000
clk_ctrl                      47    0.385  159   8        1.000
u_col_fft.u_clock_gate.u_cell 487   3.802  1749  8        0.601
u_row_fft.u_clock_gate.u_cell 432   5.080  1748  8        0.856
total                         1972  23.587 7179  32
============================= ===== ====== ===== ======== ==========

By cell and level (a leaf cell drives register or SRAM clock pins):

===== ============== ===== ====== =========== ==============
Level Cell           Count mW     Internal mW Sinks per cell
===== ============== ===== ====== =========== ==============
leaf  sg13g2_buf_8   1036  13.763 7.912       6.8
trunk sg13g2_buf_8   638   8.897  4.924
trunk sg13g2_buf_16  14    0.297  0.224
leaf  sg13g2_buf_16  32    0.286  0.230       5.0
trunk sg13g2_inv_4   124   0.123  0.123
trunk sg13g2_buf_4   5     0.096  0.023
leaf  sg13g2_buf_4   4     0.057  0.018       1.0
trunk sg13g2_inv_2   48    0.024  0.024
trunk sg13g2_inv_1   59    0.017  0.017
trunk sg13g2_buf_2   10    0.015  0.015
trunk sg13g2_slgcp_1 2     0.011  0.006
===== ============== ===== ====== =========== ==============

Leaf buffers take 14.1 mW of the 23.6 mW. There are 1,072 of them for
7,179 clock pins, 6.8 pins per sg13g2_buf_8 on average, and 7.9 mW of the
leaf figure is the buffers' internal power. The ungated register tree of
``clk_core`` alone takes 14.3 mW.

Register banks
--------------

A bank is a register name stem (the bit index and the cell suffix
removed). Its power is that of its flip-flops, and the clock tree column
is the bank's share of the clock cells above it, taken by clock pin. The
toggle density is the mean transition rate of the Q pins divided by
1.2e8, also for the 159 registers on the 50 MHz ``clk_ctrl``. A flip-flop
is an enable flip-flop when its own Q reaches its D through at most three
cells (the recirculating mux of an enable), and a bank is an enable bank
when more than half of its flip-flops are. The 40 largest banks by power:

=========================== ============= ===== ===== ============= =============== ======
Bank                        Unit          Flops mW    Clock tree mW Q toggles/cycle Kind
=========================== ============= ===== ===== ============= =============== ======
u_row_fft.stage[0].line_im  u_row_fft     240   1.335 0.657         0.2160          plain
u_row_fft.stage[0].line_re  u_row_fft     240   1.297 0.645         0.1839          plain
u_col_fft.stage[0].line_im  u_col_fft     240   1.057 0.483         0.2163          plain
u_col_fft.stage[0].line_re  u_col_fft     240   1.040 0.451         0.2103          plain
u_row_fft.stage[1].line_im  u_row_fft     112   0.659 0.300         0.2766          plain
u_row_fft.stage[1].line_re  u_row_fft     112   0.643 0.316         0.2498          plain
u_row_fft.feed_im           u_row_fft     80    0.506 0.228         0.2722          plain
u_col_fft.stage[1].line_im  u_col_fft     112   0.503 0.210         0.2270          plain
u_col_fft.stage[1].line_re  u_col_fft     112   0.499 0.215         0.2264          plain
u_row_fft.feed_re           u_row_fft     80    0.492 0.218         0.2582          plain
u_result_port.entry         u_result_port 90    0.399 0.295         0.0001          enable
u_col_fft.feed_re           u_col_fft     80    0.388 0.174         0.2357          plain
u_col_fft.feed_im           u_col_fft     80    0.386 0.188         0.2359          plain
u_picker.entry0             u_picker      80    0.379 0.266         0.0000          enable
u_picker.entry1             u_picker      80    0.376 0.268         0.0000          enable
u_picker.entry3             u_picker      80    0.375 0.263         0.0000          enable
u_picker.entry2             u_picker      80    0.364 0.263         0.0000          enable
ts1_rdata                   top           64    0.348 0.293         0.1164          plain
bist_dout                   top           64    0.340 0.270         0.0000          enable
mbist_bm                    top           64    0.340 0.387         0.0000          plain
mbist_din                   top           64    0.337 0.439         0.0000          plain
ts0_rdata                   top           64    0.336 0.287         0.0852          plain
split_ts_wdata              top           64    0.327 0.259         0.1430          plain
u_tile_loader.shift_data    u_tile_loader 57    0.310 0.189         0.0687          enable
u_row_fft.stage[2].line_im  u_row_fft     48    0.295 0.138         0.3128          plain
u_row_fft.stage[2].line_re  u_row_fft     48    0.293 0.134         0.2970          plain
row_link_data               top           39    0.284 0.175         0.3069          plain
tr_in_data                  top           37    0.278 0.150         0.3234          plain
u_row_fft.stage[0].line_tag u_row_fft     60    0.272 0.184         0.0012          plain
u_tile_loader.hold_data     u_tile_loader 64    0.267 0.209         0.0161          enable
u_transpose.pin_din_a       u_transpose   32    0.260 0.130         0.3236          plain
res_data                    top           56    0.256 0.183         0.0003          enable
u_multiplier.ms_din         u_multiplier  32    0.244 0.109         0.2590          plain
band_data                   top           37    0.243 0.134         0.2537          plain
col_link_data               top           39    0.239 0.127         0.2407          plain
u_row_fft.result_im         u_row_fft     32    0.232 0.103         0.3040          plain
tr_link_data                top           40    0.231 0.190         0.1826          plain
u_row_fft.part_1            u_row_fft     32    0.225 0.104         0.3007          plain
u_multiplier.s2_k1          u_multiplier  34    0.220 0.129         0.2169          plain
u_col_fft.stage[2].line_re  u_col_fft     48    0.215 0.096         0.2401          plain
=========================== ============= ===== ===== ============= =============== ======

Enable and plain flip-flops by unit:

================= ============ ===== =========== ======
Unit              Enable flops mW    Plain flops mW
================= ============ ===== =========== ======
u_row_fft         29           0.169 1718        10.075
u_col_fft         28           0.124 1724        7.668
top               357          1.679 911         5.078
u_picker          607          2.801 45          0.229
u_multiplier      40           0.208 450         2.635
u_normalizer      126          0.574 213         1.070
u_transpose       68           0.342 206         1.085
u_tile_loader     143          0.690 1           0.004
u_control_regs    147          0.404 13          0.047
u_result_port     95           0.425 0           0.000
u_sequencer       85           0.385 8           0.040
u_template_loader 67           0.315 4           0.021
u_splitter        27           0.141 32          0.166
u_bist_port       5            0.026 17          0.090
u_core_reset      0            0.000 2           0.010
u_ctrl_reset      0            0.000 2           0.005
total             1824         8.282 5346        28.222
================= ============ ===== =========== ======

A flip-flop whose Q toggles less than once in 1,000 cycles is counted as
held. Held flip-flops are still clocked on every cycle:

================= ========== ============= ======= =============
Unit              Held flops of them plain Flop mW Clock tree mW
================= ========== ============= ======= =============
top               558        212           2.720   2.455
u_picker          520        17            2.412   1.731
u_multiplier      107        85            0.544   0.370
u_control_regs    153        7             0.423   0.421
u_result_port     95         0             0.425   0.311
u_sequencer       88         4             0.401   0.311
u_transpose       61         13            0.299   0.250
u_row_fft         57         52            0.271   0.162
u_normalizer      49         36            0.249   0.171
u_col_fft         60         56            0.208   0.130
u_bist_port       22         17            0.116   0.083
u_splitter        21         0             0.109   0.084
u_template_loader 22         3             0.105   0.074
u_tile_loader     7          1             0.032   0.023
u_core_reset      2          2             0.010   0.007
u_ctrl_reset      2          2             0.005   0.005
total             1824       507           8.329   6.588
================= ========== ============= ======= =============

The 1,824 held flip-flops take 8.3 mW of their own and 6.6 mW of clock
tree, 14.9 mW together. 1,317 of them are enable flip-flops and 507 are
plain registers that load the same value on every cycle.

Unit activity
-------------

The signal of each unit was chosen from the RTL as the register that is
high while the unit works. For the FFT engines it is the enable of the
clock gate, and the last column gives the mean Q toggle density of all the
unit's flip-flops. The multiplier has no single busy register, so its
product read and its template store are both given. ``u_sequencer``
keeps a two-bit count of tiles in flight, so the fraction of cycles with a
tile in flight is between 0.73 and 0.86 by its two bits. No signal was
chosen for ``top`` or the reset synchronizers.

================= ======================================================= =========== ============= ====================
Unit              Signal                                                  Probability Toggles/cycle Unit Q toggles/cycle
================= ======================================================= =========== ============= ====================
top               none chosen                                                                       0.0857
u_bist_port       u_bist_port.state[0] (test state, bit 0)                0.0000      0.00000       0.0000
u_bist_port       u_bist_port.state[1] (test state, bit 1)                0.0000      0.00000       0.0000
u_col_fft         u_col_fft.u_clock_gate.u_cell.GATE (clock gate enabled) 0.6011      0.00162       0.2035
u_control_regs    reg_ack (register access acknowledged)                  0.0003      0.00028       0.0049
u_core_reset      none chosen                                                                       0.0000
u_ctrl_reset      none chosen                                                                       0.0000
u_multiplier      u_multiplier.read_active (product pass under way)       0.5265      0.00103       0.1376
u_multiplier      u_multiplier.storing (template spectrum being stored)   0.3035      0.00059       0.1376
u_normalizer      u_normalizer.active (tile being normalized)             0.2628      0.00103       0.0514
u_picker          picker_busy (picker busy)                               0.1495      0.00051       0.0069
u_result_port     u_result_port.entry_valid (result entry waiting)        0.0005      0.00051       0.0001
u_row_fft         u_row_fft.u_clock_gate.u_cell.GATE (clock gate enabled) 0.8564      0.00111       0.2328
u_sequencer       u_sequencer.in_flight[0] (tiles in flight, bit 0)       0.7292      0.00051       0.0003
u_sequencer       u_sequencer.in_flight[1] (tiles in flight, bit 1)       0.1353      0.00044       0.0003
u_splitter        split_active (split under way)                          0.0407      0.00008       0.0714
u_template_loader u_template_loader.active (template being loaded)        0.0405      0.00008       0.0027
u_tile_loader     u_tile_loader.shift_valid (tile beat in shifter)        0.2633      0.00051       0.0432
u_transpose       read_busy (column read under way)                       0.5670      0.00162       0.0863
================= ======================================================= =========== ============= ====================

``read_active`` of the multiplier and ``s1_valid`` four stages later have
the same probability, as have ``read_busy`` and ``flow_valid`` of the
transpose buffer, so either can be read.

SRAM accesses
-------------

The probabilities and rates are those of the macro pins (``A_MEN`` asserted
is an access). Every ``A_DOUT`` bit of every macro has a load.

========================== ====== ===== ====== ======== ====== ======== ====== ======== ==================
SRAM                       Size   mW    MEN p  MEN Mt/s REN p  REN Mt/s WEN p  WEN Mt/s DOUT bits unloaded
========================== ====== ===== ====== ======== ====== ======== ====== ======== ==================
u_multiplier.u_ms0.u_macro 512x32 0.971 0.4557 1.21     0.3038 1.98     0.1519 1.14     0 of 32
u_multiplier.u_ms1.u_macro 512x32 0.971 0.4557 1.21     0.3038 1.98     0.1519 1.14     0 of 32
u_multiplier.u_ts0.u_macro 512x64 0.864 0.2835 6.84     0.2633 1.97     0.0203 4.86     0 of 64
u_multiplier.u_ts1.u_macro 512x64 0.868 0.2835 6.84     0.2633 1.97     0.0203 4.86     0 of 64
u_normalizer.u_en.u_macro  256x32 0.180 0.1986 16.32    0.0670 16.07    0.1316 31.53    0 of 32
u_transpose.u_tr0.u_macro  512x32 1.203 0.3595 2.30     0.2936 0.10     0.4253 0.10     0 of 32
u_transpose.u_tr1.u_macro  512x32 1.202 0.3595 2.30     0.2936 0.10     0.4253 0.10     0 of 32
u_transpose.u_tr2.u_macro  512x32 1.094 0.3392 2.15     0.2734 0.09     0.4050 0.09     0 of 32
u_transpose.u_tr3.u_macro  512x32 1.093 0.3392 2.15     0.2734 0.09     0.4050 0.09     0 of 32
========================== ====== ===== ====== ======== ====== ======== ====== ======== ==================

The RTL gives these facts on the use of the data read:

* ``u_ts0`` and ``u_ts1`` hold ``conj(T)`` in bits 31:0 and ``conj(M)`` in
  bits 63:32 of each word. The multiplier reads the whole word and
  ``x_word`` takes one half by ``factor_select`` (``conj(T)`` in the
  template product, ``conj(M)`` in the mask pass). The other 32 bits of
  every functional read are read and registered in ``ts0_rdata`` or
  ``ts1_rdata`` but never used.
* In the multiplier's own reads a template store read is issued with
  every map store read (``ts0_ren`` follows ``ms0_read``, ``ts1_ren``
  follows ``ms1_read``).
* The normalizer's own reads of ``u_en`` use bits 15:0 of ``en_rdata``.
  The words it writes as energies have bits 31:16 at zero.
* ``u_tr0`` and ``u_tr1`` (``u_tr2`` and ``u_tr3``) share ``A_WEN`` and
  ``A_REN``, and only the macro whose ``A_MEN`` is asserted is accessed.
* The read registers ``ms0_rdata``, ``ms1_rdata``, ``ts0_rdata``,
  ``ts1_rdata``, ``en_rdata`` and ``read_word0`` to ``read_word3`` of the
  transpose buffer load the macro outputs on every cycle, read or not.

Candidate fixes
---------------

Ordered by the power they address, not by what they would save:

#. Clock tree, 23.6 mW. The ungated register tree of ``clk_core`` takes
   14.3 mW, and the leaf level is 1,036 sg13g2_buf_8 at 6.8 clock pins
   each (13.8 mW, 7.9 mW internal). Fewer and smaller leaf buffers and
   gating of branches whose registers hold both act on this figure.
#. Held flip-flops, 14.9 mW with their clock share. The largest are the
   picker's ``entry0`` to ``entry3`` (320 enable flip-flops with toggle
   density below 0.0001, 1.49 mW and 1.06 mW of clock),
   ``u_result_port.entry`` (90, 0.40 and 0.30 mW), the memory-test registers ``mbist_bm``,
   ``mbist_din`` (plain, never toggling) and ``bist_dout``, ``res_data``,
   and ``u_control_regs`` (153 held). These are the
   banks that a clock gate on their enable would stop.
#. Idle units. The picker is busy 15% of the workload and draws 5.3 mW,
   the template loader and the splitter are active 4% of it, the
   normalizer and the tile loader 26%, the multiplier's store reads 53%,
   and the memory-test port never runs. Only the FFT engines are gated
   (clock duty 0.86 and 0.60).
#. FFT engines, 33.3 mW. Their delay lines are plain registers with toggle
   densities of 0.18 to 0.31 under a clock that already follows the
   engine's work, and ``stage[0].line_tag`` of the row engine toggles at
   0.0012 for 0.27 mW.
#. SRAM, 8.4 mW. Half of every template store read (32 of 64 bits) is
   unused, and the read registers load on every cycle.

Checks on bad inputs
--------------------

Each check was seen to fail once on a copy of the inputs in a scratch
folder:

.. code-block:: text

   instances.tsv cut at 6,000,000 bytes:
   power_breakdown: FAIL: .../power/instances.tsv:54656: truncated line
   instances.tsv cut after 100,000 whole lines:
   power_breakdown: FAIL: instances.tsv lacks 557 netlist instances (first ANTENNA_206), the file is truncated or belongs to another netlist
   one sg13g2_nand2_1 renamed sg13g2_nand2x_1 in the netlist:
   power_breakdown: FAIL: unknown cell class sg13g2_nand2x_1
   power_mw of report.json raised by 0.2%:
   power_breakdown: FAIL: units add up to 78.353 mW against the tool's 78.509 mW

Each exited with status 1. The script also fails on a missing report
figure, a netlist statement it cannot parse, an instance whose cell
differs between the netlist and the power table, a clock net that reaches
a data pin, a group that misses the tool's clock, sequential,
combinational or macro figure by more than 0.1% of the total, and a pin
with no annotated activity that it needs.

Not measured
------------

The saving of any fix was not estimated. Glitch power is not in the
figures, because the activity comes from a simulation without cell
delays. How often an enable bank actually loads (the probability of its
mux select) was not read, so the held count rests on the Q toggle rate
alone. Only the typical corner and the one workload were read, and the
flight stepping was not looked at.
