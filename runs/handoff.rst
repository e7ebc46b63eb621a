Hand-off
========

``make OUT=build/flow2 handoff`` wrote the hand-off views of the fifth
route's database (commit 0596653) into ``build/handoff/base/views`` in
eight minutes: ``fncc.gds``, ``fncc.lef``, ``fncc.v``,
``fncc_{slow,typ,fast}.lib``, ``fncc_{slow,typ,fast}.spef`` and
``fncc_{func,shift,mbist}.sdc``. Each corner is written in an OpenROAD
session of its own. ``flow/handoff_check.tcl`` then passed every check:

.. code-block:: text

   func: worst slack max 1.9181, worst slack min 0.0486 (constraints)
   func: worst slack max 1.9181, worst slack min 0.0486 (hand-off)
   mean table value 1.8639 / 1.1728 / 0.7903 at slow / typ / fast
   net capacitance 650.0 / 580.3 / 510.7 pF on 60534 / 60534 / 60534 nets at slow / typ / fast
   PASS files
   PASS copies
   PASS paths
   PASS sdc_text
   PASS sdc_timing
   PASS abstract
   PASS models
   PASS parasitics
   handoff_check: all checks passed

The handed-off SDC of each mode times the block exactly as the project's
constraints do at the typical corner, over the 50 worst paths of each
group, and needs no file of this machine. The check was seen to fail on a
tampered copy of the views (a sourced file, a machine path, a moved pin,
a supply pin off TopMetal1, swapped corners and a wrong SPEF) while the
targets were written.

Not checked: the SDC's equivalence at the slow and fast corners, and the
timing models of the shift and memory test modes, which are not written
(the models are written in functional mode). The flight database's views
(``make handoff-flight``) were written only on an earlier database with the
flight constraints, not on the flight ECO's database.

Both databases of the release
-----------------------------

``make handoff`` and then ``make handoff-flight`` wrote the views of the
sixth route's base database (``build/flow``, run sixth_route) and of the
second flight ECO's database (``build/flight``, run second_flight) at
commit 05c36e2, in 14 and 10 minutes. Each corner was written in an
OpenROAD session of its own, so no view mixes corners. The check passed on
both:

.. code-block:: text

   base
   func: worst slack max 1.9175, worst slack min 0.0489 (constraints)
   func: worst slack max 1.9175, worst slack min 0.0489 (hand-off)
   mean table value 1.8636 / 1.1726 / 0.7902 at slow / typ / fast
   net capacitance 649.9 / 580.2 / 510.6 pF on 60545 / 60545 / 60545 nets at slow / typ / fast
   handoff_check: all checks passed

   flight
   func: worst slack max 1.9122, worst slack min 0.1275 (constraints)
   func: worst slack max 1.9122, worst slack min 0.1275 (hand-off)
   mean table value 1.8586 / 1.1696 / 0.7882 at slow / typ / fast
   net capacitance 651.0 / 581.3 / 511.5 pF on 60746 / 60746 / 60746 nets at slow / typ / fast
   handoff_check: all checks passed

The shift and mbist lines agree in the same way on both. The slacks are
at the typical corner; the flight's hold slack is the larger because its
hold repair worked to 60 ps of uncertainty plus 0.1 ns of margin, while
its handed-off SDC keeps the flight's 60 ps. What is not checked is as
above.
