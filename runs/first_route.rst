First route
===========

``flow/route.tcl`` routed the clock tree database of the third RTL revision
(2978.64 x 1489.32 um, 58,927 cells before fill). It put a diode beside
each of the 300 input pins, routed globally on Metal2 to Metal5, repaired
antennas, filled the rows with ``sg13g2_fill_*`` only and routed in detail.

Global route
------------

Global routing took one minute and left no overflow, with the reserves of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The busiest layers are the two
lowest, at 43%. No congestion report was written, since no routing cell
overflowed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          215880         92357           42.78%             0 /  0 /  0
   Metal3          388077        167255           43.10%             0 /  0 /  0
   Metal4          538258        102583           19.06%             0 /  0 /  0
   Metal5          652585        156184           23.93%             0 /  0 /  0
   Total          1794800        518379           28.88%             0 /  0 /  0

With global route parasitics the functional mode read -0.392 ns of setup
(TNS -5.97 ns) at the slow corner and 0.011 ns of hold at the fast corner,
against +0.109 and +0.060 after the tree.

Detailed route and antennas
---------------------------

The antenna repair at global route (30% margin) inserted 208 diodes and
found no violation left. Detailed routing reached zero violations in seven
iterations and 34 minutes on six threads, with no wire on TopMetal1 or
TopMetal2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12516.
   [INFO DRT-0199]   Number of violations = 2371.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER TopMetal1 = 0 um.
   [INFO ANT-0002] Found 147 net violations.

The detailed routes then broke the antenna rule on 147 nets. Each round of
repair after detailed routing redid pin access and the routing of the
changed nets, about 20 minutes a round.

===== ============== =============== ================
Round Antenna nets   Diodes inserted Router markers
===== ============== =============== ================
1     147            448             0
2     18             44              0
3     5              12              0
===== ============== =============== ================

The run then stopped before writing its database.

.. code-block:: text

   Error: route.tcl, 121 invalid command name "check_anf"

OpenROAD reads a script as it runs it, and the script had been edited
during the run, so the interpreter resumed in the middle of a word. Runs
are now started from a copy of the script. The second run repairs the
global routes to half the antenna limit, to need fewer rounds after
detailed routing.

Not checked
-----------

The antenna nets left after the third round were not counted, because the
run stopped first. No timing was extracted, no GDS was written and
``check_antennas`` was not run on a final database.
