Fourth flight
=============

The flight ECO (``make flight``, flow/flight.tcl unchanged since release
1.1) ran on the release 1.2 base of run ninth_route, from the same checkout
as that run. Spares are part of the base layers, and the ECO took none:
``scripts/spares.tcl`` found all 1,344 unchanged against the base.

.. code-block:: text

   flight: 0 nets buffered at their driver
   flight: 465 nets to reroute
   flight: cells added 238, resized 0, moved 0 of 58867
   flight: 1119 hold buffers, 18323.6 of 1019754.5 um2, 1.80% of cell area
   flight func slow: setup 0.016 ns (tns 0.000), hold 0.278 ns (tns 0.000)
   flight func fast: setup 2.794 ns (tns 0.000), hold 0.081 ns (tns 0.000)

``signoff run signoff/fncc_flight.toml --record`` gave SIGNOFF PASS (30
checks) and wrote the fncc_flight rows of runs/signoff.csv. The frozen check
counted 232 cells added and none removed, resized or moved. The ECO's own
count is six higher. In release 1.1 such a difference was antenna diodes,
which the frozen check does not count; here it was not traced.

======================= ================= ==================
Figure                  Third flight      Fourth flight
                        (release 1.1)     (release 1.2)
======================= ================= ==================
cells added             241               232
hold buffers, design    1,833 (2.97%)     1,119 (1.80%)
setup, sign-off         +0.300 ns         +0.277 ns
hold, sign-off          +0.108 ns         +0.099 ns
power, workload         64.01 mW          63.462 mW
clock pin slew, typical 95 ps             89.5 ps
port register skew      0.290 ns          0.345 ns
static IR drop          0.100%            0.080%
======================= ================= ==================

The flight's hold buffers fell with the base's, because the tree now lets
gated and free registers share their trunk down to each gate's tap (run
clock_balance), so fewer paths sit near the 60 ps margin.
