Eighth route
============

The eighth run rebuilt the base with spare cells, at commits 98119f4 to
6d505df, whose inputs to the base stages are the same, with the clock tree
of release 1.1. ``make flight`` ran from the stages of the release 1.1
build folder up to the power grid, which have the same digests, through the
new ``spares`` stage to the flight database, in 94 minutes beside other runs.

Spares
------

``flow/spares.tcl`` placed 84 clusters on the power grid database, 82 from
the grid and two added where a row point lay beyond the reach:

.. code-block:: text

   spares: 84 clusters (82 on the grid), 23166 um2, every row point within 142.9 um
   utilization 51.8% (cells 949470 um2, macros 828013 um2, L 3429216 um2)
   spares: 1176 cells, 168 flops free
   PASS spares
   check_floorplan: all checks passed

Three faults showed on the way. The scan chain stage stopped because it
found 168 scan flops on no clock port (``scan flops are clocked from ''``),
so chains now skip free spares. ``global_connect`` skips dont_touch cells
(ODB-0383), which left the first spares without supply pins and failed the
floorplan check's supplies rule with 2,352 problems, so the stage joins the
supplies before it sets dont_touch. The floorplan check's scan rules failed
on the free spares (``shift enable is not scan_en``, ``is on no chain``),
and it now leaves a spare flop with a tied clock out of the chains and fails
one that drives logic. The placement reports list the 168 spare clock pins
as unclocked, with no unconstrained endpoint, and the early sign-off of the
placed database passed its constrained, exceptions and sdc checks.

``scripts/spares.tcl`` on the final database against the spare stage's
found every spare unchanged in cell, place and orientation after
placement, repair, the clock tree, the route, the repair round and the
close stage (``PASS spares: 1344 spares unchanged``).

Results
-------

The clock tree builder inserted 77 delay buffers (74 in release 1.1) and
the stage 857 hold buffers. After the close stage the flow's extraction read
setup -0.033 ns and hold +0.074 ns at the fast corner. The base has 1,353
hold buffers, 2.16% of the cell area (1,596 in release 1.1).

The whole sign-off of the base gave SIGNOFF FAIL with setup +0.148 ns, hold
+0.106 ns and 64.196 mW:

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 914 s
           fail slew/func/typ_1p20V_25C: 242.7 ps (at most 150), u_transpose.write_target$_DFFE_PN0P_/CLK; 6 of 7170 pins over
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 1.0288e+06, recorded as 1.0084e+06 (within 2.02e+04)

The record fails because the spares and the rebuilt tree move the cell area
by 2.0%. The clock pin failure is the transpose buffer's ``magnitude`` gate
bank again (design review P7). The close stage put one buffer in the middle
of each late branch's pins, and on one branch the five write counters and
``write_target``, 540 um from them, shared that buffer, which left
``write_target`` at 243 ps at the typical corner. The close stage now
buffers late pins of one net in groups no more than 150 um across. That
fix and the tree fix of run clock_balance went into the ninth route.

======================= ================= ==================
Figure                  Release 1.1       Eighth route
======================= ================= ==================
utilization (detail)    51.2%             51.8%
delay buffers (tree)    74                77
hold buffers (base)     1,596 (2.59%)     1,353 (2.16%)
setup, sign-off         +0.229 ns         +0.148 ns
hold, sign-off          +0.105 ns         +0.106 ns
power, workload         63.961 mW         64.196 mW
clock pin slew          95 ps             242.7 ps (fail)
======================= ================= ==================

The flight ECO on this base added 287 cells, resized 3 and moved 2, and
left 1,630 hold buffers (2.59%). Its sign-off was not run. Revision 2 was
built on it by ``make flight-b`` as a trial of that stage (see run
flight_rev2).
