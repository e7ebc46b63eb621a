Seventh route
=============

The seventh run built the release 1.1 base database from an empty build
folder with ``make``, at commits 09569ae (synthesis to the route), 3ea5c83
(the repair round, whose only change is in flow/repair_routed.tcl) and
1d219c9 (the close stage and ``finish``). Against release 1.0 it brings the power fixes:

* Synthesis puts a clock gate on every bank of eight or more enable
  flip-flops on ``clk_core`` or ``clk_ctrl`` (flow/clock_gates.py names
  them and ties their test enables to ``test_mode``), and the memory test
  entry registers of ``bist_port`` load only outside the functional state,
  which makes them one more such bank. 59 gates serve 1,708 flip-flops.
  Synthesis reports 41,510 cells, 674,875 um2 without buffers and ties,
  against 44,697 and 701,156 um2 in release 1.0.
* Placement moves each gate to the middle of the registers it clocks. The
  gates carry no dont_touch any more, because placement repair stopped on
  the first run (RSZ-3006) when it had to buffer a gate's enable.
* The clock tree's leaf buffers are ``sg13g2_buf_4``.
* The outline stays at 3024 x 1512 um, and utilization of the L reads
  51.2% after detailed placement (cells 926,382 um2, macros 828,013 um2),
  against 52.1% in release 1.0.

The first placement also showed that the floorplan check's scan chain rule
fails once the gated flip-flops lose their recirculating mux: chain 7 ended
on ``u_control_regs.seen_region_active``, which samples the core domain's
status word. The chains now end on no flop that takes its D from the other
clock's domain (flow/scan_chains.tcl), and the check passes.

Clock tree
----------

The tree builder gave each gated clock net a subtree of its own and counted
the gates' delays when it balanced the tree above them (CTS-0033 on both
clocks). Every SRAM branch tapped a net ahead of every gate. At the slow
corner, on the placement estimate:

.. code-block:: text

   repaired clk_core: 7011 registers, latency 2.811 to 3.381 ns at the slow corner
   repaired clk_ctrl: 159 registers, latency 1.198 to 1.380 ns at the slow corner
   cts func slow: setup 0.058 ns (tns 0.000), hold 0.077 ns (tns 0.000)
   cts func fast: setup 2.547 ns (tns 0.000), hold 0.048 ns (tns 0.000)

``make gate-timing`` (scripts/gate_timing.tcl) read the clock tree database
in functional mode in a session of its own:

.. code-block:: text

   61 clock gates, the five worst enable setup slacks at the slow corner
     1.087 ns, clock at the gate 2.570 ns, res_data_clock_gate.u_cell
     1.694 ns, clock at the gate 2.628 ns, u_picker.list_tiles_clock_gate.u_cell
     1.892 ns, clock at the gate 2.155 ns, u_tile_loader.hold_data_clock_gate.u_cell
     2.071 ns, clock at the gate 2.404 ns, status_tiles_clock_gate.u_cell
     2.528 ns, clock at the gate 1.542 ns, u_row_fft.u_clock_gate.u_cell
   clk_core: 352 port registers, mean 3.058 ns, earliest 2.893 ns, latest 3.259 ns
   clk_ctrl: 72 port registers, mean 1.352 ns, earliest 1.199 ns, latest 1.374 ns
   gate_timing: PASS

The port registers lie within 0.20 ns of their mean, against the 0.5 ns
allowed, and the same reading on release 1.0's clock tree database gave
0.25 ns. The clock tree stage's own gate line after repair (-5.362 ns)
reads the session's mixed constraints after the shift mode's repair and is
not a timing figure. The script failed as it should with the clock period
cut to 4 ns (enable setup slack -3.246 ns at ``res_data_clock_gate``).

Route and repair round
----------------------

The route ran as in release 1.0, with no overflow, no router markers and no
antenna violation after three antenna rounds. The repair round's first run
stopped in setup repair with GRT-0703: the incremental global router found
no route segment at a pin it had to join. The router raises this error
while it merges the routes of two nets, which setup repair does when it
removes a buffer, so the repair now keeps every buffer
(``-skip_buffer_removal``). Release 1.0's round removed none. The second
run went through.

The round then ran as in release 1.0. It buffered 35 nets on the placement
estimate, inserted 15 buffers, resized 25 cells and swapped pins on 17 for
setup, added 37 hold buffers, repaired the new nets again (25 buffers in 57
nets), and gave 15 nets near a limit a buffer beside their driver, 13 of
them SRAM outputs. In all 812 cells were added and 1,797 nets changed,
against 458 and 1,049 in sixth_route. The incremental detailed route ended
with no markers after its antenna rounds (7 nets with 11 diodes, then 2
with 5, then none), without falling back to a full route. Standard cell
area is 1,007,801 um2, against 1,020,513 um2 in sixth_route.

.. code-block:: text

   eco func slow: setup 0.012 ns (tns 0.000), hold 0.166 ns (tns 0.000)
   eco func fast: setup 2.825 ns (tns 0.000), hold 0.049 ns (tns 0.000)
   eco shift slow: setup 3.569 ns (tns 0.000), hold 0.166 ns (tns 0.000)
   eco mbist slow: setup 0.012 ns (tns 0.000), hold 0.166 ns (tns 0.000)


Close stage
-----------

The first sign-off on this database failed slew on two nets that the
round's incremental route had made longer than their estimate
(``row_out_re[13]`` at 1.746 ns against 1.5 ns, its driver an a21oi_2
234 um away, and the Q net of ``u_row_fft.final_im[7]``), and the flow's
own report after the round showed them at 1.75 and 1.69 ns against the
1.0 ns it repairs to. A close stage (flow/close.tcl) now follows the round
on its extraction. It buffered nine nets near a limit beside their driver,
among them both nets and a test bus buffer left at fanout 9.

The second sign-off then failed clock pin slew: five transpose registers
read 158.2 ps at the typical corner against 150 ps. They are
``write_point[3:0]`` and ``write_row[1]`` behind
``u_transpose.magnitude_clock_gate``, whose bank also holds
``write_target`` 540 um further south, so the gate stands between them and
its subtree's branch ran 270 um from a buf_8 to the five. The close stage
gives register clock pins over 0.18 ns at the slow corner a buf_4 among
them (two buffers, for those five and four more of the same bank at
0.185 ns), then repairs hold in every mode with the 0.1 ns margin of the
round (27 hold buffers), and routes the changed nets again.

.. code-block:: text

   close: 9 nets buffered at their driver
   close: clknet_2_0_0_u_transpose.magnitude_clock_gate.gated_clk, 5 clock pins over 0.18 ns, ...
   close: clknet_2_1_0_u_transpose.magnitude_clock_gate.gated_clk, 4 clock pins over 0.18 ns, ...
   [INFO RSZ-0032] Inserted 27 hold buffers.
   close: 38 cells added, 75 nets changed

The incremental route ended with no markers after one antenna round (one
net). On the flow's extraction the close stage left no slew or
capacitance violation and one fanout row, the buffer that now drives the
test bus net's eight SRAM pins and a diode, which sign-off counts as
capacitance and not as fanout:

.. code-block:: text

   close func slow: setup 0.008 ns (tns 0.000), hold 0.220 ns (tns 0.000)
   close func fast: setup 2.825 ns (tns 0.000), hold 0.091 ns (tns 0.000)
   close mbist fast: setup 2.532 ns (tns 0.000), hold 0.091 ns (tns 0.000)


======================== ================ ================ =================
Stage                    Setup, slow (ns) Hold, fast (ns)  Source
======================== ================ ================ =================
cts (every mode)         +0.058           +0.048           flow estimate
global route (func)      +0.576           -0.073           global routes
route (func, mbist)      -0.288           -0.080           extracted
eco                      +0.012           +0.049           extracted
close                    +0.008           +0.091           extracted
======================== ================ ================ =================

Against sixth_route, setup after the route is 0.31 ns better and hold
0.03 ns worse before repair. The power on the routed database before the
repair round was 63.6 mW (``signoff run --only power`` on route.odb). Sign-off
on the close stage's database is run sixth_signoff: SIGNOFF PASS at
63.96 mW, setup +0.229 ns and hold +0.105 ns.

.. image:: seventh_route.png
