Second route
============

The second run routed the same clock tree database as the first, with the
antenna repair at global route set to half the limit, and went on to the
GDS. It took 76 minutes on six threads, of which 37 went to the first
detailed route with its pin access and 36 to two rounds of antenna repair. ``flow/finish.tcl``
then wrote ``final.odb``, ``final.v`` and a 52 MB ``final.gds``, with
189,747 components and every via.

.. image:: second_route.png

The picture shows the routed block without supplies and fill. The notch is
the blocked quarter at the top right.

Results
-------

========================== ======================= =======================
Item                       First route             Second route
========================== ======================= =======================
Global route overflow      0                       0
Diodes at global route     208 (30% margin)        221 (50% margin)
Antenna nets after routing 147                     72
Repair rounds after it     3, stopped              2
Router markers at the end  0                       0
Antenna nets at the end    not counted             0
Diodes in all              1,012                   639
Signal wire                3.78 m                  3.76 m
========================== ======================= =======================

Extracted with the kit's rules (capacitance 12% up at the slow corner),
the timing failed by far more than the estimates had shown.

====== ====== ================ ================ ===============
Mode   Corner Global route     Extracted setup  Extracted hold
              setup (ns)       (ns, TNS)        (ns)
====== ====== ================ ================ ===============
func   slow   -0.384           -2.370 (-323.4)  0.078
func   fast   2.545            2.201            0.005
shift  slow   not timed        2.245            0.084
shift  fast   not timed        6.306            0.022
mbist  slow   not timed        -2.370 (-323.6)  0.078
mbist  fast   not timed        2.201            0.005
====== ====== ================ ================ ===============

At the 1.0 ns limit, 1,688 pins broke slew and 32 broke capacitance, most
of these at the SRAM read data pins (limit 0.06 pF).

.. code-block:: text

   fanout9153/X (sg13g2_buf_2)      6    0.283    0.902    0.688    3.743 ^
   _53489_/Y (sg13g2_nand4_1)        1    0.169    2.993    2.508   11.015 v
   u_transpose.u_tr0.u_macro/A_DOUT[10]    0.06    0.09   -0.02 (VIOLATED)

Cause
-----

The stages before routing estimate wires with ``set_wire_rc -layer
Metal3``, which takes the technology LEF's Metal3 values, about
0.092 fF/um. The extraction gave 606 pF on 3.78 m of signal wire, 0.160 fF/um
at nominal and 0.180 fF/um at the slow corner, so every repair before
routing sized for about half the real wire load. The worst paths are long
fanout trees of ``sg13g2_buf_2`` across the die, the test read-back mux
that gathers all nine SRAMs, and the datapath reset from ``datapath_run``.

The fix is to estimate with the extracted figure (a signal capacitance of
about 0.18 fF/um at the slow corner) from placement on, and to repair
again after routing on extracted parasitics. Neither has been run.

The first extraction also gave the fast corner too little capacitance:
``adjust_rc`` scales the extracted values, not the previous adjustment, so
the second call gave 0.786 of nominal in place of 0.88. The script now
passes 0.88, and the fast hold above is slightly pessimistic.

Not checked
-----------

The GDS was not run through the kit's DRC or LVS decks, and sign-off was
not run. The hold slack of 5 ps at the fast corner leaves nothing for the
flight stepping's 20 ps of extra uncertainty. The views were written from
this database, so their timing shares its faults. Read without the SDC's
driving cells, as the views are, hold came to -0.16, -0.07 and -0.05 ns at
the slow, typical and fast corners, and those paths were not examined.
