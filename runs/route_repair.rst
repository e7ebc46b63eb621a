Route repair
============

``flow/eco.tcl`` repairs the routed database of third_route on its
extracted parasitics (``route_slow.spef`` and ``route_fast.spef``) and
routes again. Slew and capacitance are repaired first, with the mode pins'
case analysis lifted, then setup and hold in functional and memory test
modes and hold in shift mode.

First attempt
-------------

The first attempt removed the wires of the 2,017 nets whose pins had
changed or moved, and routed incrementally. The router stopped with
``DRT-1231`` on pins of cells that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transpose.write_point\[1\]$_DFFE_PN0P_/SCD does not have access point
   [ERROR DRT-1231] Pin _70248_/Y does not have access point

Second attempt
--------------

The second attempt removed every signal wire and kept the global routes.
The repair itself was the same:

.. code-block:: text

   eco before slow: setup -0.531 ns (tns -5.118), hold -0.032 ns (tns -0.111)
   eco before fast: setup 2.748 ns (tns 0.000), hold -0.087 ns (tns -1.491)
   [INFO RSZ-0038] Inserted 80 buffers in 118 nets.
   final |  0 |  51 |  0 |  0 |  34 | +0.0% |  0.057 | -24.7 |  0.0 |  0 | u_splitter.code_or\[2\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 150 hold buffers.

The router finished with no markers and no antenna violations after two
repair rounds, but the timing missed what the repair had aimed at:

====== ====== ================ ================ ================
Mode   Corner Before (ns)      Repair's aim     Extracted after
====== ====== ================ ================ ================
func   slow   setup -0.531     setup +0.05      setup -0.148
func   fast   hold -0.087      hold +0.06       hold -0.044
mbist  slow   setup -0.531     setup +0.05      setup -0.148
shift  fast   hold -0.066      hold +0.06       hold -0.044
====== ====== ================ ================ ================

Two causes were found in the log and the database. Every net that the
repair changed lost its extracted parasitics and was timed with no wire
(``EST-0027 no estimated parasitics``), so each new buffer and larger gate
looked better than it was. And antenna repair at global route, run again on
every net, added 797 diodes to nets that already had some from the route
stage, up to 46 on one net:

.. code-block:: text

   fanout10217: 52 loads, 46 diodes
   u_transpose.u_tr0.u_macro/A_BIST_REN    0.60    1.42   -0.83 (VIOLATED)
   mbist_bm[2]$_DFF_P_/D                   1.00    1.74   -0.74 (VIOLATED)

Next
----

A second round (``flow/close.tcl``) repairs again on the new extraction
with setup and hold margins of 0.25 and 0.12 ns, removes every diode that
routing added, and routes the block again as in the route stage. Making the
placement estimate first and reading the SPEF over it, so that changed nets
would fall back to the estimate, stopped the repair at once with
``EST-0104 inconsistent parasitics state``.
