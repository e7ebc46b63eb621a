Core reset configuration
========================

A configuration word written while the core was held in reset could reach
the core after the first template. The first write during the reset
started a handshake whose holding register took the three configuration
registers as they were at that moment, and its request stayed up until the
core took it after the release. The core then set its received flag on that
word, so ``cfg_done`` and tpl_ready rose while FLOOR and MASK_MIN still held
the values from before the writes. Commit 63599d7 lets the control side see
the core reset through its own ``reset_sync`` and ``sync_2ff``
(``core_running``). While it is low the sender starts nothing, withdraws a
request in flight and marks every word to be sent again. The core takes a
request only after it has seen the line low since its reset, and a request
still up when a short reset ends is acknowledged without being taken.

All three databases were laid out again, once, from synthesis:
``make flight`` and ``make flight-b`` on a clean clone of commit 63599d7
with ``build/`` linked to an empty folder, then, after a pull to commit
0e1b204, ``make -k -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``. The
commits between them change the bench, unit benches, documents and the
patches of revision 2. Of the stages that had run, only revision 2's copy,
its synthesis and its ECO take the bench among their inputs, and they ran
again inside the sign-off call. make ended with status 0.

Stage readings
--------------

The stages' own sessions at the slow corner in functional mode, against
run control_repair:

====================== ================== ==================
Stage                  control_repair     this run
====================== ================== ==================
clock tree             +0.069 ns          +0.020 ns
route                  -0.157 ns          -1.217 ns
repair round           +0.085 ns          +0.087 ns
close                  +0.079 ns          +0.087 ns
====================== ================== ==================

The route's worst path ran from ``tr_in_data[15]`` to
``u_transpose.shift_b[2]`` through two long nets, an ``sg13g2_nor2_2``
driving 0.222 pF with a 1.43 ns slew and an ``sg13g2_nand2_2`` driving
0.198 pF. The repair round buffers such nets on extracted parasitics, and
the route's tns of -7.6 ns was gone after it. Global routing had no
overflow. The close stage buffered four nets at their driver and added two
clock buffers on the transpose magnitude gate's branches.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fncc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight_b: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote every row of runs/signoff.csv, so the record check was
not compared in this run. Every own check passed on all three databases:
scan shift (eight chains, 0 of 100 bits wrong), four-state reset, hold
share, clock tree, the spare check and the grid comparison.

==================== ============== ============== ==============
Figure               Base           Flight         Revision 2
==================== ============== ============== ==============
setup, slow          +0.337 ns      +0.317 ns      +0.317 ns
hold, fast           +0.089 ns      +0.105 ns      +0.105 ns
power, workload      63.217 mW      63.286 mW      63.311 mW
synthesis cells      41,684         41,684         41,650
clock pin slew, typ  125.1 ps       128.5 ps       -
port register skew   0.210 ns       0.207 ns       -
register clock skew  0.500 ns       0.501 ns       -
hold buffers         780 (1.26%)    1,123 (1.80%)  as the flight
static IR drop       0.081%         0.082%         -
coverage             95.7%, 95.8%   the same       -
mutants              28/30, 19/20   the same       -
==================== ============== ============== ==============

The flight ECO added 346 cells and moved and resized none (its own count),
and routed 689 nets again. Revision 2 took the 33 spares of its recipe,
needed no delay spare for hold and no spare buffer for antenna, and routed
75 nets; its route left no antenna violation.

With the sign-off's extracted parasitics and the memory test constraints,
the base's worst paths from ``bist_en`` read:

.. code-block:: text

   slow, setup:  u_transpose.u_tr3.bist_men$_DFF_PN0_/D     9.591    8.677    0.913 (MET)
   fast, hold:   u_bist_port.enable_seen$_DFF_PN0_/D        0.897    1.113    0.216 (MET)

The clock pin slew rose from 107.7 ps to 125.1 ps at the typical corner,
within the 150 ps limit. Its worst pin, ``u_transpose.write_row[2]``, was
not traced.

Time by stage
-------------

Synthesis to spares took 1 minute, placement 4, the clock tree 4, the
route 24, the repair round 15, the close stage 12, the flight ECO 11,
revision 2's first ECO 10 and the three sign-offs with revision 2's stages
38 minutes, while the bench and mutant runs of the same work shared the
machine. The layout picture is runs/core_reset_config.png.
