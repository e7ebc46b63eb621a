First sign-off
==============

The whole sign-off ran once on the routed database of second_route
(``build/flow/final.odb`` and ``final.gds``), in the three modes at the
slow, typical and fast corners, with
``signoff run signoff/fncc.toml -j 10``. It took 25 minutes. The database
was routed from the RTL revision before the spectrum multiplier's area
rework, while the bench, coverage, mutants and gate-level runs used the
current RTL.

.. code-block:: text

   SIGNOFF FAIL fncc (not signed off): 20 passed; failed: equiv, rtl, grid,
   ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
   rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim (synthesized and
final netlists), size, structure, crossings, placement, macros, routing,
antenna, power (77.7 mW on the workload run), corners, parasitics, sdc,
constrained, exceptions and goals (search time 27.9 ms).

Misses
------

=========== =================================== =========================================================
Check       Figure                              Cause
=========== =================================== =========================================================
equiv, rtl  625 and 682 registers differ        the routed database is one RTL revision old
grid, lvs   30 pins cut off VDD                 the row below the notch's south edge loses its VDD rail
ir          not computed                        VDD is in two pieces
drc         2 markers of NW.b1                  two places in the transpose channel, y = 1098.90 um
slack       setup -2.276 ns, recovery -1.111 ns wires estimated at half their extracted capacitance
clocks      178 ps slew at 5 register pins      test-bus registers beside the notch
electrical  811 slew and 31 capacitance misses  the same wire estimate; SRAM read data up to 134.8 fF
electrical  341 ports without a buffer          the flow inserts no port buffers
=========== =================================== =========================================================

The worst setup path runs from the memory test entry register to
``bist_dout`` through the read-back mux that gathers all nine SRAMs, and the
worst recovery path from ``u_bist_port.datapath_run`` to the column engine's
tag registers. Hold passed in every mode and corner, at +0.042 ns.

A second whole run on the same database with ``--record`` gave the same
verdict for every other check and wrote the 17 main figures to
``runs/signoff.csv``, which later runs are held to.

The same logic checks on the clock-tree database of the current netlist
(``signoff run signoff/fncc.toml --only equiv,rtl,structure,crossings -D
out=build/final -D db=cts``) passed: equiv in 29 s, rtl in 587 s with 244
of 23,697 points resting on random cycles, structure and crossings.

Own checks on the same routed database: ``scripts/hold_share.tcl`` gave 332
hold buffers, 0.56% of the standard-cell area, and
``scripts/scan_shift.py`` shifted 100 bits through each of the eight chains
(six of 1,171 or 1,172 flip-flops on ``clk_core``, 79 and 80 on
``clk_ctrl``) with no wrong bit.

.. code-block:: text

   build/owncheck/final.v: 7186 of 7186 scan flops on chains
   chain 5: 1172 flops, 0 of 100 bits wrong, PASS
   chain 7: 80 flops, 0 of 100 bits wrong, PASS
   scan_shift: PASS

``scripts/reset_xcheck.py`` on the same netlist found no unknown value on
the checked control outputs after both resets were released.

.. code-block:: text

   1664 samples, 0 unknown values
   reset_xcheck: PASS

Next
----

The next pass estimates wires with the extracted capacitance from
placement on, repairs again on extracted parasitics after routing, buffers
the ports, registers the test read-back before it crosses the die, gives
the datapath reset its own buffer tree, and moves the notch's edge by one
row so that the last row keeps its rail. It then routes the current
netlist through ``make`` and repeats this run.
