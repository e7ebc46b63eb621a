Cells in the notch
==================

With the third RTL revision (44,854 cells), the detailed placement stage
stopped on one cell.

.. code-block:: text

   Total Placement Failures:          1
   [INFO DPL-0035]  mbist_addr\[2\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

The global placer does not keep cells out of the notch, although the notch
has no rows and carries a hard placement blockage. It pulled 80 cells into
it, the deepest 548 um from its inner edges. Most were the memory test
entry registers (``mbist_addr``, ``mbist_din``) and their buffers, whose
loads are all nine SRAMs around the notch, so their best place lies inside
it. ``repair_design`` also put buffers there, on nets whose Steiner trees
cross the notch. The detailed placer searches only 500 sites across and 100
rows up or down, which cannot reach the L from the middle of the notch.

.. code-block:: text

   547.797 {mbist_addr\[0\]$_DFF_P_} 2498.878 1288.677
   543.792 {mbist_din\[30\]$_DFF_P_} 2207.608 1284.672
   387.407 load_slew9277 2500.538 1128.287

Fix
---

The placement stage moves every cell found in the notch to the nearer of its
two inner edges, once after global placement and once after repair, and the
detailed placer spreads them from there. The figures after the fix come from
the next revision (44,697 cells), placed with the same scripts. The
floorplan check now runs on the legalized database, since a global placement
always leaves some overlap.

=============================== ============= =============
Figure                          Before        After
=============================== ============= =============
cells in the notch after repair 80            0
moved after global placement    none          18
moved after repair              none          41
detailed placement              DPL-0036      legal
setup WNS, func and mbist       not reached   +0.102 ns
setup WNS, shift                not reached   +4.711 ns
hold WNS, ideal clocks          not reached   -0.567 ns
utilization of the L            not reached   52.0%
=============================== ============= =============

.. image:: notch_legalization.png

The picture shows the placement density of the legalized database. The
notch is empty, and the cells that were moved sit along its inner edges by
the inside corner.

Not checked
-----------

The effect of the moves on the test bus paths was judged only with
placement parasitics. The shift figure is the 8.333 ns bound on the held
functional ports, since the scan paths themselves have 40 ns.
