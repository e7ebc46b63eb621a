Fifth sign-off
==============

The whole sign-off ran on the routed database of sixth_route, built by
``make`` in ``build/flow`` (repair round and finish at commit 9819e5f),
with ``signoff run signoff/fncc.toml -D out=build/flow -j 3 --record --out
build/signoff/fifth``. It took 59 minutes on three cores, beside the
flight ECO. signoff/pending held only the flight row. With ``--record``
the run wrote its figures to runs/signoff.csv, so record was not judged.

.. code-block:: text

   SIGNOFF PASS fncc: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

=============================== ========================== ==========================
Item                            fourth_signoff             This run
=============================== ========================== ==========================
setup, worst mode and corner    +0.324 ns                  +0.357 ns
hold, worst mode and corner     +0.042 ns                  +0.042 ns
slew, slow corner               pass                       pass, worst A_ADDR[8] of
                                                           u_ms0 0.549 ns (0.595)
capacitance, slow corner        1 pin over, 68.8 fF        pass, worst A_DOUT[17] of
                                against 64 fF              u_ts0 55.9 fF (64)
port register skew, slow        0.386 ns                   0.386 ns
clock skew (sign-off)           0.661 ns                   0.660 ns
clock pin slew, typical         83 ps                      83 ps
IR drop, worst rail             0.083%                     0.083% (0.997 mV, VSS)
power on the workload           78.4 mW                    78.4 mW
cell area                       1,020,359 um2              1,020,513 um2
wire length                     not read                   3,666,070 um
drc, lvs, grid, antenna         pass                       pass
=============================== ========================== ==========================

The capacitance miss of fourth_signoff is gone: the repair round buffered
``A_DOUT[3]`` of ``u_tr2`` at its pin (run sixth_route). Setup rose by
33 ps; its worst path is now ``u_multiplier.factor_2[2]`` to
``u_multiplier.s2_k2[30]`` at the slow corner. Hold is unchanged: the
worst is at the fast corner in func and mbist. The worst hold at the slow
corner is +0.095 ns, from ``split_ts_wdata[48]`` to ``A_DIN[48]`` of
``u_ts1``.

Other figures of the run: 28 of 30 mutants caught and 19 of 20 in control
logic, lines 95.8% and branches 95.8%, 7,084 of 7,330 registers' next
states proved equal to the RTL with the rest passing 64 random runs of
20,000 cycles, 60,815 instances placed, 0 router markers and 0 deck
markers (without the kit's extra rules, which a design of this size leaves
out), 53,068 timed and 6,020 excepted endpoints.

The own checks pass on this database (``make own-checks``, 4 minutes):

.. code-block:: text

   scan_shift: PASS          (chains of 1,168 or 1,169 flops on clk_core, 79 and 80 on clk_ctrl)
   reset_xcheck: PASS
   build/flow/final.odb: 817 hold buffers, 13346.7 of 1017225.2 um2 standard-cell area
   hold_share: PASS, 1.31% is within 8%
   clk_core  slow  registers   7011    2.243    2.904    2.477    0.661
   clk_core  fast  registers   7011    0.953    1.223    1.045    0.270
   clock_tree: PASS
