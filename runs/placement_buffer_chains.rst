Placement at the real clock
===========================

The first placement of the complete RTL (65,212 cells at ``FFT_WIDTH`` 16)
ran through global placement, scan chain stitching and ``repair_design``
with the slew limit at 1.0 ns. Setup was then reported at the slow corner
with placement parasitics and ideal clocks, in each of the three modes.

.. code-block:: text

   place_func.txt:worst slack max -2.368
   place_func.txt:tns max -547.809
   place_shift.txt:worst slack max 16.000
   place_mbist.txt:worst slack max -2.368

The failing endpoints in functional mode fell in a few units.

================= ============ ========= ===========================================
Unit              Endpoints    Worst     Worst path
================= ============ ========= ===========================================
u_picker          408          -2.370    ``entry_index`` to ``shf``, 41 cells
u_result_port     91           -2.050    ``res_ready`` (3.75 ns budget) to ``entry``
u_bist_port       63 (reset)   -0.460    ``datapath_run`` to the datapath's RESET_B
u_normalizer      1            -0.010    ``second_valid`` to ``part_high``
================= ============ ========= ===========================================

Cause
-----

In every one of these paths the logic itself fitted in the period, and the
rest was fanout buffering. ``repair_design`` meets the kit's fanout limit of
8 with trees of ``sg13g2_buf_1``, each level costing 0.3 to 0.4 ns at the slow
corner. The worst picker path held 13 such buffers (4.3 ns) beside 5.8 ns of
logic, and the result port path held 10 (3.5 ns) beside 2.3 ns.

.. code-block:: text

     4    0.05    0.33    0.93 ^ fanout7607/X (sg13g2_buf_1)
     4    0.04    0.38    1.31 ^ fanout7606/X (sg13g2_buf_1)
     8    0.05    0.41    1.72 ^ fanout7604/X (sg13g2_buf_1)
   ...
                         10.11   data arrival time
                         -2.37   slack (VIOLATED)

The same run left 547 slew violations at the SRAM test pins, whose limit is
0.595 ns. ``repair_design`` had put one ``sg13g2_buf_4`` beside ``u_tr1`` to
drive a bit of the test address bus to all nine macros, 0.51 pF, and did
not return to the new net.

Fix
---

``sg13g2_buf_1`` is kept out of the repair, a second ``repair_design`` pass
follows the first, and ``repair_timing -setup`` runs after them in functional
mode. The mode pins are freed only for the electrical repair, since
``scan_en`` carries input delays on both clocks and would otherwise show
false paths from one clock to the other.

=================================== ======== ========= ============ ==========
Step                                WNS (ns) TNS (ns)  Cells (um2)  Slew viol.
=================================== ======== ========= ============ ==========
repair_design with buf_1            -2.368   -547.8    1,106,238    547
without buf_1                       -1.034   -165.9    1,130,260    547
second pass                         not run  not run   not run      0
repair_timing -setup                +0.053   0.0       1,130,600    not run
=================================== ======== ========= ============ ==========

The second pass was tried on the database of the first run and repaired 72
nets with 144 buffers, which left no slew violation. ``repair_timing`` needed
38 resized cells and 14 buffers.

.. image:: placement_buffer_chains.png

The picture shows the placement density after ``repair_timing``. A few cells
still sit in the notch, which a later run dealt with (notch_legalization).

Not checked
-----------

Hold was not repaired. At ideal clocks it reads -0.57 ns at the SRAM data
inputs, which the tree and hold repair must absorb. The figures above rest
on placement parasitics, not on global routing.
