Clock balance
=============

Release 1.1 ended its clock tree with 74 latency-balancing delay buffers
(sg13g2_buf_16, 1.61 mW of the workload's 63.96 mW) and 1,596 hold buffers
in the base, against 817 in release 1.0. This run traced both on copies of
the release 1.1 databases (commit 326f070, 4 threads, at most two stage
runs at once) and tried fixes in the tree's setup at the clock tree stage.
A rerun of the release's own clock tree stage first gave exactly the
release's log: 74 delay buffers, 853 hold buffers at that stage and the
same slacks.

Delay buffers
-------------

The tree builder takes a clock gate's clock pin as a macro sink. It puts
the 61 gates on a gate tree of their own (``clk_core`` "for macros has 55
sinks", ``clk_ctrl`` 6) and the 1,942 free registers on a separate register
tree, ``clk_core_regs``, split off at the clock port. Latency balancing is
on by default, and it pads every tree's mean register arrival up to the
latest one (CTS-0033 and CTS-0036: 69 buffers on ``clk_core``, 5 on
``clk_ctrl``). With the builder's debug output on, the latest trees are the
two FFT engines' gated trees, ``u_col_fft.gated_clk`` at 3.235 ns and
``u_row_fft.gated_clk`` at 3.186 ns at the slow corner, whose gates sit at a
leaf of the gate tree and whose own trees are eight and nine levels deep.

- The free registers average 2.544 ns, so their root got six buf_16 between
  the clock port and ``clkbuf_regs_0_clk_core``.
- The small banks average 1.84 to 2.43 ns. The chain of ten is eight buffers
  shared by the ``magnitude`` and ``pass_shift_next`` gates of the
  transpose buffer and two more for ``pass_shift_next``, which take that
  gate from 2.21 to 2.68 ns.
- The SRAM taps are disconnected before the builder runs and the branch
  repeaters come after it, and no level balancing or latency target is set,
  so neither adds to this.

``-distance_between_buffers 100`` buffers the trunk every 37.8 um, not
100 um: the builder's log gives "2 units (100 um)" with a unit of 18.9 um,
and the trunk buffers stand 38 to 41 um apart. The register tree is 13 to
14 levels deep for that reason. It was left as it is.

Hold buffers
------------

The worst hold path through each of the 1,596 hold buffers of the release
1.1 base, on its close-stage extraction in functional mode at the fast
corner:

=================================================== ======= ===== ==========================
Endpoints                                           Buffers Share Median clock skew
=================================================== ======= ===== ==========================
register to register across branches                1,085   68%   -0.19 to -0.37 ns
SRAM inputs (A_DIN, A_BIST_DIN, A_BIST_BM, A_ADDR)  447     28%   SRAM clock 0.18 ns early
register to register within one branch              36      2%
from ports                                          28      2%
=================================================== ======= ===== ==========================

Across branches, 340 paths run from free to gated registers, 321 between
gated banks, 177 from gated to free, 148 from the FFT engines to free
registers and 80 the other way. 810 of all 1,596 end on scan data pins,
short neighbour paths of about 0.25 ns. A free and a gated register share
no part of the tree below the clock port (none of about 21 levels): one
side starts behind the six buffers at the register tree's root and the
other comes through the gate tree and 4 to 14 more buf_16. Each side
carries about 1.2 ns of unshared latency at the fast corner, so no common
path pessimism is removed and the 5% derates apply in full. The SRAM
inputs come from the planned SRAM clock lead. At the clock tree stage, 1,013
endpoints were below the 60 ps margin before repair, 646 of them across
branches and 346 at SRAM inputs, and the stage inserted 853 hold buffers.

Fix
---

The builder's balancing is turned off (``-no_insertion_delay``). Each gate
is instead moved up the register tree by the amount its bank lags the free
registers, tapped the way the SRAM branches are tapped, so that the bank
shares the trunk down to its tap. ``clk_ctrl``'s tree is too shallow for
that, so its free registers wait behind buf_4 instead.

=============================================== ============================== ============================
Clock tree stage, release 1.1 placement         As built                       Fix
=============================================== ============================== ============================
delay buffers                                   74 buf_16                      none (55 gate taps buf_4,
                                                                               31 repeaters buf_8, 32 lag
                                                                               buf_4)
clock power, typical corner, workload activity  16.38 mW (delay buffers 1.65)  15.88 mW
design power, same estimate                     65.3 mW                        64.6 mW
clk_core latency, slow corner                   2.811 to 3.381 ns              2.112 to 2.825 ns
clk_ctrl latency, slow corner                   1.198 to 1.380 ns              1.266 to 1.474 ns
hold before repair, slow / fast                 -0.460 / -0.206 ns             -0.242 / -0.107 ns
endpoints under the margin, across branches     1,013, 646                     414, 98
hold buffers inserted                           853                            397
setup after repair, slow corner                 +0.058 ns                      +0.036 ns
hold after repair, fast corner                  +0.048 ns                      +0.060 ns
worst clock pin slew, typical / slow            0.143 / 0.176 ns               0.144 / 0.177 ns
port registers from their mean, clk_core        -0.165 / +0.201 ns             -0.243 / +0.084 ns
worst gate enable slack                         1.087 ns                       0.887 ns
=============================================== ============================== ============================

Options tried and dropped at the same stage: ``-no_insertion_delay`` alone
(latency 2.106 to 3.974 ns, 1,350 hold buffers),
``-macro_clustering_size 4 -macro_clustering_max_diameter 200`` (94 delay
buffers), ``-root_buf sg13g2_buf_4`` (59 delay buffers, 885 hold buffers),
``-distance_between_buffers 200`` (54 delay buffers, 692 hold buffers, but
the clock of ``u_ts0`` at 0.414 ns slow), ``-distance_between_buffers 400``
(58 delay buffers, worse hold), gate taps without the ``clk_ctrl`` lag
(``reg_ack`` 0.69 ns from the port registers' mean, over 0.5 ns), and two
calls of the builder to balance ``clk_ctrl`` alone (CTS-0065 in either
order).
