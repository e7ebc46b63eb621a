Close route
===========

``flow/close.tcl`` is the second repair on extracted parasitics. It read
route_repair's database with its SPEF, repaired with setup and hold margins
of 0.25 and 0.12 ns, removed the 1,058 diodes that routing had added, and
routed the block again. The stage took 67 minutes on 12 threads.

.. image:: close_route.png

The picture (``make image-final``) shows placement density over the routed
block, without supplies.

Repair
------

.. code-block:: text

   close before slow: setup -0.148 ns (tns -1.351), hold -0.035 ns (tns -0.035)
   close before fast: setup 2.777 ns (tns 0.000), hold -0.044 ns (tns -0.056)
   [INFO RSZ-0038] Inserted 98 buffers in 71 nets.
   final |  0 |  89 |  0 |  0 |  41 | +0.0% |  0.231 | -24.7 |  0.0 |  1 | u_multiplier.s2_k3\[31\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 299 hold buffers.

The line ``close repaired`` in the log (setup -7.03 ns) was printed after
legalization with the SPEF still loaded, when the moved nets had neither
extracted nor estimated parasitics. It says nothing about the design.

Route
-----

Global routing had no overflow. Antenna repair found 239 nets at global
route and added 158 diodes, and 44 more after the first detailed route
(39 nets). The router ended with no markers and no antenna violations.
Signal wire is 3.88 m.

=================== ================ ================ ================
Mode, corner        third_route      route_repair     close
=================== ================ ================ ================
func, slow (setup)  -0.531           -0.148           +0.074
mbist, slow (setup) -0.531           -0.148           +0.074
func, fast (hold)   -0.066           -0.044           +0.037
shift, fast (hold)  -0.066           -0.044           +0.037
=================== ================ ================ ================

These are the flow's own extraction, in ns.

Slew
----

Slew got worse. At the flow's 1.0 ns limit 117 pins failed, the worst on
the SRAM test buses:

.. code-block:: text

   u_multiplier.u_ms1.u_macro/A_BIST_ADDR[5]    0.60    2.19   -1.59 (VIOLATED)
   fanout13471/X                           1.00    1.96   -0.96 (VIOLATED)
   u_transpose.u_tr2.u_macro/A_BIST_BM[15]    0.60    1.49   -0.90 (VIOLATED)

``fanout13471`` is one of the 98 buffers that this repair added. A net
that the repair makes has no extracted parasitics, and OpenROAD times it
with no wire at all (``EST-0027``), so the repair built fanout trees over
the SRAM test buses as if their wires were free. Slew repair after routing
has to see the new nets' wires.

A probe on the routed database, with the placement estimate of
``flow/wire.tcl`` in place of the SPEF, read the same 2.18 ns at
``A_BIST_ADDR[5]`` of ``u_ms1`` and 82 slew and capacitance misses at the
flow's limits, so that estimate sees these nets as extraction does. The net
is driven by ``fanout13422``, an ``sg13g2_buf_1`` through 220 fF:
placement keeps ``sg13g2_buf_1`` out of repairs, but the clock tree and
repair stages did not. The next pass repairs slew after routing on the
placement estimate, keeps the extracted parasitics for setup and hold only,
and bars ``sg13g2_buf_1`` in every repair.
