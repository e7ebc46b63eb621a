Ninth route
===========

The ninth run is the release 1.2 base: the spares of run eighth_route, the
clock tree fix of run clock_balance and the close stage's grouped clock
buffers (commit ad089d6). It ran in a second checkout beside the eighth,
from the eighth run's detailed placement, which has the same digest:
``make flight`` took 80.8 minutes from the clock tree stage, and 32.5
minutes from the close stage again once the close fix was in, both beside
other runs.

Clock tree
----------

The builder inserted no delay buffer. 55 gate taps, 41 repeaters on the
gate branches and 28 buffers that delay ``clk_ctrl``'s free registers by
0.596 ns took their place, and the stage inserted 399 hold buffers (857 in
the eighth run):

.. code-block:: text

   clock branch repeaters with the gate branches: 41
   clk_ctrl free registers: lag 0.596 ns, 28 buffers
   [INFO RSZ-0032] Inserted 399 hold buffers.
   cts func slow: setup 0.112 ns (tns 0.000), hold 0.081 ns (tns 0.000)
   cts func fast: setup 2.607 ns (tns 0.000), hold 0.058 ns (tns 0.000)

The route read setup -0.243 ns and hold -0.014 ns at the fast corner on the
flow's extraction (-0.478 and -0.075 ns in the eighth run). The close stage
buffered the ``magnitude`` gate's late clock pins in three groups, one of
them ``write_target`` alone:

.. code-block:: text

   close: clknet_2_0_0_u_transpose.magnitude_clock_gate.gated_clk, 5 clock pins over 0.18 ns, buffered by clkbuf_close_13182
   close: clknet_2_1_0_u_transpose.magnitude_clock_gate.gated_clk, 5 clock pins over 0.18 ns, buffered by clkbuf_close_13183
   close: clknet_2_1_0_u_transpose.magnitude_clock_gate.gated_clk, 1 clock pins over 0.18 ns, buffered by clkbuf_close_13184
   close func slow: setup 0.005 ns (tns 0.000), hold 0.216 ns (tns 0.000)
   close func fast: setup 2.799 ns (tns 0.000), hold 0.058 ns (tns 0.000)

An earlier close stage of this run, before the grouping, left
``write_target`` late again, and its sign-off, stopped part way, failed
hold by 5.7 ps at that register's scan input.

Sign-off
--------

``signoff run signoff/fncc.toml --record`` on the final database gave
SIGNOFF PASS (29 checks) and wrote the fncc rows of runs/signoff.csv. The
spares check against the spare stage's database passed (1,344 unchanged),
and the base holds 891 hold buffers, 1.44% of the cell area.

======================= ================= ================= ==================
Figure                  Release 1.1       Eighth route      Ninth route
======================= ================= ================= ==================
delay buffers (tree)    74                77                0
hold buffers (base)     1,596 (2.59%)     1,353 (2.16%)     891 (1.44%)
setup, sign-off         +0.229 ns         +0.148 ns         +0.293 ns
hold, sign-off          +0.105 ns         +0.106 ns         +0.075 ns
power, workload         63.961 mW         64.196 mW         63.405 mW
clock power             16.159 mW         not read          15.860 mW
clock pin slew, typical 95 ps             242.7 ps (fail)   88.8 ps
port register skew      0.289 ns          not read          0.345 ns
register clock skew     0.548 ns          not read          0.648 ns
static IR drop          0.100%            not read          0.080%
cell area               1,008,407 um2     1,028,800 um2     1,019,279 um2
======================= ================= ================= ==================

The base keeps 75 ps of hold over its 40 ps uncertainty, less than the 105
ps of release 1.1 but above the 60 ps of flight headroom that the plan
sets. The register skew is wider because the gated banks now meet the free
registers' mean at their taps instead of being padded to the latest tree.

The flight ECO on this base added 238 cells and resized or moved none, and
holds 1,119 hold buffers, 1.80% of the cell area (run fourth_flight).

``make image-final`` drew the routed base as ``runs/ninth_route.png``.
