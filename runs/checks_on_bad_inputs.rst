Checks on bad inputs
====================

The two checks of ``make ci-flow`` were each run once on a database that
they must refuse.

Floorplan check
---------------

A copy of the legalized database of the third RTL revision (44,854 cells)
was made with ``u_transpose.u_tr1.u_macro`` turned to R90 in place, and
checked with ``make check-floorplan CHECK_DB=...``.

.. code-block:: text

   FAIL macros: 2 problems
       u_transpose.u_tr0.u_macro overlaps u_transpose.u_tr1.u_macro
       u_transpose.u_tr1.u_macro is R90
   FAIL layers: 10 problems
       VDD Metal5 strap at (461.22, 1477.98) is not over an SRAM
   ...
   check_floorplan: 2 checks failed

The script exited with status 1. The rotated macro overlaps its neighbour
and leaves its Metal5 straps over logic, and both were reported. The same
database without the rotation passed every check.

.. image:: checks_on_bad_inputs.png

Timing check
------------

The reports of the three modes were made from the database of the scan
stage, where the scan flops have their shift enable but no chain yet, and
read by the same filter as ``make timing``.

.. code-block:: text

   scan_func.txt:Warning: There are 7170 unconstrained endpoints.
   scan_shift.txt:Warning: There are 7315 unconstrained endpoints.
   scan_mbist.txt:Warning: There are 7170 unconstrained endpoints.
   unconstrained in every mode: band_data[0]$_DFF_P_/SCD ...

All 7,170 shift inputs were unconstrained in every mode, so the filter
failed. On the placed database only the 145 memory test entry registers are
unconstrained, in shift mode alone, and it passes. The filter for a
constraint that names nothing was tried on an SDC with three unknown names
(``STA-0363``, ``STA-0349``, ``STA-0366``) and matched all three.

Not checked
-----------

The notch, pin side, channel and supply checks were not given a bad input
of their own here. The supply check failed in development on a database
whose repair buffers had not been joined to VDD and VSS, and the notch check
on a global placement that left cells in the notch (notch_legalization).
