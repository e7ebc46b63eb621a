Wire estimate
=============

Every repair before routing sized its buffers and gates for wires estimated
with the LEF's Metal3 values (``set_wire_rc -layer Metal3``), about
0.09 fF/um. At first_signoff the extracted slow-corner wires carried about
twice that, and the misses of that run follow from it: a NAND4 of the test
read-back driving 168 fF with a 2.99 ns slew, fanout buffers of the
datapath reset driving 200 to 280 fF through ``sg13g2_buf_2``, and 811
slew misses over 1.5 ns.

``scripts/wire_rc.py`` compares the two on the routed database of
second_route (``route.odb`` and ``route_slow.spef``, the extraction with
the slow corner's 12% added). Each net is estimated at 1e-4 pF and
1e-3 kOhm per micron of Steiner length, which gives its estimated length,
and is then read from the SPEF. Every 25th signal net with two or more pins
and no port was compared, and every clock net.

.. code-block:: text

   signal nets compared: 2291, estimated length 113753 um
      length (um)   nets    fF/um   ohm/um
             0-50   1854   0.1891    7.847
           50-200    325   0.1868    3.528
         200-1000     96   0.1900    1.817
         1000-inf     16   0.1833    0.704
              all   2291   0.1874    3.467

   clock nets compared: 1582, estimated length 180563 um
      length (um)   nets    fF/um   ohm/um
             0-50     74   0.1653    5.873
           50-200   1419   0.1758    3.591
         200-1000     85   0.1804    1.527
         1000-inf      4   0.1668    0.946
              all   1582   0.1762    3.234

The capacitance per estimated micron hardly depends on length, so one value
serves. The resistance of short nets is mostly their vias, which matter
little for delay, so the value is taken from the nets of 200 um and more,
where wire resistance shapes slew. ``flow/wire.tcl`` now sets, per micron:

========= ============ ================ ============ ================
Nets      Before (pF)  Before (kOhm)    Now (pF)     Now (kOhm)
========= ============ ================ ============ ================
signal    Metal3 LEF   Metal3 LEF       1.86e-4      2.0e-3
clock     Metal5 LEF   Metal5 LEF       1.76e-4      2.0e-3
========= ============ ================ ============ ================

Placement, the clock tree stage and the flow's timing reports all take the
estimate from that file. Nets are still estimated from placement, not from
global routes, and the estimate does not see the router's detours around
the SRAMs, so the route stage is followed by a repair on the extracted
parasitics (``flow/eco.tcl``).

Given a SPEF that does not exist, the script stops with
``wire_rc: FAIL, no file /nonexistent.spef`` and exit status 1.
