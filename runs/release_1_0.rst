Release 1.0
===========

The release run is ``make -k -j2 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7`` at commit 30da8e0, with only documentation changed in the
working tree. Both databases were already built by ``make`` in this build
folder, so make rebuilt nothing and ran, two at a time, the release
sign-off of signoff/fncc.toml on ``build/flow`` (run sixth_route), the own
checks on it, the release sign-off of signoff/fncc_flight.toml on
``build/flight`` (run second_flight) and the own checks on that. It took
33.5 minutes on 15 cores (``real 33m28.637s``); the longest checks were
rtl, mutants, drc and lvs, 23 to 29 minutes each.

.. code-block:: text

   SIGNOFF PASS fncc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fncc_flight: 31 passed; not applicable: rebuilt, levels, faults

   build/flow/final.odb: 817 hold buffers, 13346.7 of 1017225.2 um2 standard-cell area
   hold_share: PASS, 1.31% is within 8%
   build/flight/final.odb: 1010 hold buffers, 16496.5 of 1020458.5 um2 standard-cell area
   hold_share: PASS, 1.62% is within 8%
   build/flow/final.odb: 38875 shapes on Metal5 TopMetal1
   build/flight/final.odb: 38875 shapes on Metal5 TopMetal1
   grid_compare: PASS

scan_shift (100 bits through each of the eight chains), reset_xcheck and
clock_tree passed on both databases.

Record passed on both: the figures lay within 2% of the rows that runs
fifth_signoff and second_flight wrote to runs/signoff.csv. signoff/pending
has no rows and is removed.

Build time from an empty folder
-------------------------------

``make signoff`` was not run in one go from a clean checkout. The build
folder of this release started empty, and the stages ran as separate make
calls while the scripts after the route were changed (run sixth_route):

============================== =============== ==========================
Step                           Time            Threads
============================== =============== ==========================
synthesis to detailed place    12 minutes      8
clock tree                     8 minutes       6
route                          63 minutes      12
repair round after routing     57 minutes      12
finish (DEF, netlist, GDS)     under 1 minute  6
flight ECO                     41 minutes      12
both release sign-offs, own    34 minutes      2 x 7 cores
checks
============================== =============== ==========================

From a clean checkout, ``make -k -j2 signoff`` therefore takes about three
hours and a half on 15 cores, the flight ECO and the sign-offs after the
base. The hand-off views take another 14 minutes (base) and 10 (flight)
with ``make handoff handoff-flight``.

Not covered
-----------

The own checks write their netlists and benches under ``build/owncheck``
by the database's file name, which is ``final`` for both databases. In
this run the base's own checks ended before the flight's began, as they
do with ``-j2`` when both databases are built, since the base's own
checks then hold the second slot until the flight's sign-off starts. With
more jobs the two could overwrite each other's files.
