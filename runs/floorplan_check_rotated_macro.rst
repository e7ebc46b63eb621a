Floorplan check on a rotated macro
==================================

``scripts/check_floorplan.tcl`` was run once on a database that it must
refuse. A copy of the legalized database of the third RTL revision (44,854
cells) was made with ``u_transpose.u_tr1.u_macro`` turned to R90 in place,
and checked with ``make check-floorplan CHECK_DB=...``.

.. code-block:: text

   FAIL macros: 2 problems
       u_transpose.u_tr0.u_macro overlaps u_transpose.u_tr1.u_macro
       u_transpose.u_tr1.u_macro is R90
   FAIL layers: 10 problems
       VDD Metal5 strap at (461.22, 1477.98) is not over an SRAM
   ...
   check_floorplan: 2 checks failed

The script exited with status 1. The rotated macro overlaps its neighbour
and leaves its Metal5 straps behind over logic, and both were reported. The
same database without the rotation passed every check.

.. image:: floorplan_check_rotated_macro.png

Not checked
-----------

The other checks (notch, pin sides, channels, supplies, scan chains) were
not given a bad input of their own. The supply check was seen to fail once
in development, on a database whose repair buffers had not been joined to
VDD and VSS, and the scan chain check on a chain that ended on a flop
feeding a single flop, a rule that was then narrowed to the first stage of
a synchronizer.
