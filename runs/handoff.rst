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

Every corner
------------

The check compared each handed-off SDC with the project's constraints at
the typical corner only. Timed at the slow and fast corners as well, the
one file of each mode, written on the typical parasitics, no longer agreed
with the constraints. The sign-off helper refers the port budgets to the
register nearest the mean clock arrival at the corner of the session, and
that register is a different one at each corner (base database):

====== =================================== =================================
Corner ``clk_core`` reference              ``clk_ctrl`` reference
====== =================================== =================================
slow   ``product_im[10]``                  ``reg_rdata[2]``
typ    ``ts1_rdata[27]``                   ``u_control_regs.floor_value[1]``
fast   ``u_row_fft.stage[0].line_im[236]`` ``u_control_regs.mask_min[3]``
====== =================================== =================================

With the typical file at the slow corner, 62 of the compared endpoint
lines of func and mbist and 16 of shift moved, those of the ``res_data``
registers by 12.5 ps. At the fast corner the worst setup slack of func read
2.7957 ns against 2.7885 ns from the constraints, and that of mbist
2.6185 ns against 2.6113 ns.

``flow/views.tcl`` now writes one SDC file per mode and corner
(``fncc_MODE_CORNER.sdc``), each from a session on its corner's SPEF. The
typical files are the former ``fncc_MODE.sdc`` byte for byte, and the slow
and fast files differ from them only in the reference pins.
``flow/handoff_check.tcl`` times every mode at every corner, each time in a
session that loads that corner alone. Its hand-off side reads ``fncc.v``,
the corner's SPEF and the SDC file instead of the database, which is how
the chip times the test modes, since their Liberty models are not written.
It matches every endpoint of every path group by name (about 34,000 a
session) and allows 0.25 ps for rounding.

``make handoff`` and ``make handoff-flight`` ran side by side on the
release 1.0 databases (runs sixth_route and second_flight) at commit
2f66f89 with these scripts changed in the working tree. The stamps of every
flow stage matched the digests of their scripts, so only hand-off steps
ran. The three former SDC files of each database were deleted by hand
first, because the targets do not remove files of earlier runs. The views
took 12 minutes for each database. The check then compared the 50 worst
paths of each group, passed on both in 11 minutes, and missed a dropped
exception (below). Compared line by line over every endpoint, it failed
the flight's shift mode at the typical corner on one endpoint whose
arrival read 3.3088 ns against 3.3089 ns (``u_picker.list_tiles[1]``),
which is rounding, so the tolerance was added. The same two targets then
found the views up to date and ran only the check, in 15 minutes:

.. code-block:: text

   base
   func slow: worst slack max 0.0446, worst slack min 0.0786 (hand-off)
   shift slow: worst slack max 3.1839, worst slack min 0.0786 (hand-off)
   mbist slow: worst slack max 0.0446, worst slack min 0.0786 (hand-off)
   PASS sdc_timing slow
   func typ: worst slack max 1.9175, worst slack min 0.0489 (hand-off)
   shift typ: worst slack max 5.2752, worst slack min 0.0489 (hand-off)
   mbist typ: worst slack max 1.9175, worst slack min 0.0489 (hand-off)
   PASS sdc_timing typ
   func fast: worst slack max 2.7885, worst slack min 0.0320 (hand-off)
   shift fast: worst slack max 6.4591, worst slack min 0.0321 (hand-off)
   mbist fast: worst slack max 2.6113, worst slack min 0.0320 (hand-off)
   PASS sdc_timing fast
   handoff_check: all checks passed

   flight
   func slow: worst slack max 0.0585, worst slack min 0.2331 (hand-off)
   shift slow: worst slack max 3.1839, worst slack min 0.2332 (hand-off)
   mbist slow: worst slack max 0.0585, worst slack min 0.2331 (hand-off)
   PASS sdc_timing slow
   func typ: worst slack max 1.9122, worst slack min 0.1275 (hand-off)
   shift typ: worst slack max 5.2752, worst slack min 0.1274 (hand-off)
   mbist typ: worst slack max 1.9122, worst slack min 0.1275 (hand-off)
   PASS sdc_timing typ
   func fast: worst slack max 2.7936, worst slack min 0.0679 (hand-off)
   shift fast: worst slack max 6.4591, worst slack min 0.0679 (hand-off)
   mbist fast: worst slack max 2.6171, worst slack min 0.0679 (hand-off)
   PASS sdc_timing fast
   handoff_check: all checks passed

Each hand-off line equals its constraints line, which is left out here.
The other checks (files, copies, paths, sdc_text, abstract, models,
parasitics) passed with the figures of the release.

The check was also run on a copy of the base views with two changes, the
``clk_core`` period in ``fncc_func_slow.sdc`` set from 8.333 to 8.2 ns, and
the ``set_max_delay`` from ``clk_core`` to the first flops of
``u_cfg_ack_sync`` and ``u_status_req_sync`` dropped from
``fncc_shift_fast.sdc``. The build's own views were not altered, so
nothing had to be restored.

=============================== ============================ ======== ======== ========
Views                           Comparison                   slow     typ      fast
=============================== ============================ ======== ======== ========
release 1.0, typical SDC        50 worst paths               FAIL     PASS     FAIL
one SDC per corner              50 worst paths               PASS     PASS     PASS
both changes                    50 worst paths               FAIL     PASS     PASS
one SDC per corner              every endpoint, 0.25 ps      PASS     PASS     PASS
both changes                    every endpoint, 0.25 ps      FAIL     PASS     FAIL
=============================== ============================ ======== ======== ========

.. code-block:: text

   func slow: worst slack max 0.0446, worst slack min 0.0786 (constraints)
   func slow: worst slack max -0.0884, worst slack min 0.0786 (hand-off)
   FAIL sdc_timing slow: 3 problems
       func slow: 'worst slack max -0.0884' with the hand-off, 'worst slack max 0.0446' with the constraints
       func slow: 'tns max -0.3129' with the hand-off, 'tns max 0.0000' with the constraints
       func slow: 17090 endpoints differ, the first band_valid$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
         in max_delay/setup group asynchronous: 10.1491 9.3649 0.7842 with the hand-off, 10.2821 9.3649 0.9172 with the constraints
   PASS sdc_timing typ
   FAIL sdc_timing fast: 1 problems
       shift fast: 4 endpoints differ, the first u_control_regs.u_cfg_ack_sync.first$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
         in max_delay/setup group clk_ctrl: 39.8859 1.2991 38.5868 with the hand-off, none with the constraints
   handoff_check: 2 checks failed

Not checked: the test modes have no Liberty models, and the Hand-off views
section of the Integration chapter says how the chip times them. ``make
views``, which writes the flow's own views into ``build/flow/views`` with
the same script, was not run.

Release 1.1
-----------

``make handoff`` and ``make handoff-flight`` wrote and checked the views of
the release 1.1 databases, the base of seventh_route and the flight of
third_flight, at commit 1d219c9, beside their sign-offs. The base views
took 6 minutes and their check 12, and the flight's ran after the flight
ECO in about the same time. Both checks passed at every corner, and the
functional mode read the same worst slacks from the hand-off files as
from the project's constraints:

.. code-block:: text

   base   func slow: worst slack max 0.0081, worst slack min 0.2196
   base   func fast: worst slack max 2.8306, worst slack min 0.0912
   flight func slow: worst slack max 0.0843, worst slack min 0.2343
   flight func fast: worst slack max 2.8276, worst slack min 0.0887
   PASS files / copies / paths / sdc_text
   PASS sdc_timing slow / typ / fast
   PASS abstract / models / parasitics
   handoff_check: all checks passed

These are the flow's extraction, which reads setup about 0.2 ns below
sign-off (sixth_signoff: +0.229 ns).


Release 1.2
-----------

The hand-off views of the three release 1.2 databases were written and
checked by ``make handoff``, ``make handoff-flight-b`` and ``make
handoff-flight`` at commit 77f5a9f, each on copies of a release-run
database (``HANDOFF_BASE``, ``HANDOFF_FLIGHT_B`` and ``HANDOFF_FLIGHT``
pointing at them, ``HANDOFF_OUT`` a folder of its own). The copies come
from the first release run (run release_1_2), whose netlists and DEF files
are byte for byte those of the second, and whose GDS files hold the same
geometry.

.. code-block:: text

   base
   func slow: worst slack max 0.0055, worst slack min 0.2156
   func fast: worst slack max 2.7993, worst slack min 0.0582
   mean table value 1.7423 / 1.0923 / 0.7256 at slow / typ / fast
   net capacitance 656.6 / 586.2 / 515.9 pF on 57297 / 57297 / 57297 nets at slow / typ / fast
   handoff_check: all checks passed

   flight revision 2 (build/flight_b)
   func slow: worst slack max 0.0156, worst slack min 0.2779
   func fast: worst slack max 2.7913, worst slack min 0.0806
   mean table value 1.7493 / 1.0957 / 0.7271 at slow / typ / fast
   net capacitance 660.8 / 590.0 / 519.2 pF on 57564 / 57564 / 57564 nets at slow / typ / fast
   handoff_check: all checks passed (11.3 minutes, views and check)

.. code-block:: text

   flight (build/flight)
   func slow: worst slack max 0.0156, worst slack min 0.2781
   func fast: worst slack max 2.7942, worst slack min 0.0808
   mean table value 1.7444 / 1.0930 / 0.7256 at slow / typ / fast
   net capacitance 658.3 / 587.7 / 517.2 pF on 57529 / 57529 / 57529 nets at slow / typ / fast
   handoff_check: all checks passed (11.5 minutes, views and check)

Each line is the same from the constraints and from the hand-off; every
check (files, copies, paths, sdc_text, sdc_timing at slow, typical and
fast, abstract, models, parasitics) passed on each database.

Tied endpoints
~~~~~~~~~~~~~~

On the development build of the release 1.2 base (the flow of run
ninth_route), the check failed once at the fast corner in shift mode, on
one endpoint, with worst and total slacks equal:

.. code-block:: text

   u_col_fft.feed_pos[8]$_SDFFE_PP0P_/D in max_delay/setup group clk_core:
   40.5486 1.4935 39.0551 with the hand-off, 40.5710 1.5160 39.0551 with the constraints

The required and actual times differ by the same 22.4 ps and the slack is
equal. On the release base the same endpoint, listed with its ten worst
paths (``report_checks -to ... -endpoint_path_count 10
-unique_paths_to_endpoint -format end``) in both sessions, shows why:

.. code-block:: text

   database with the constraints            netlist with the hand-off SDC
   40.5486    1.4935   39.0551 (MET)        40.5710    1.5160   39.0551 (MET)
   40.5710    1.5160   39.0551 (MET)        40.5486    1.4935   39.0551 (MET)
   40.5107    1.3734   39.1373 (MET)        40.5107    1.3734   39.1373 (MET)
   Startpoint: u_col_fft.feed_pos[5]...     Startpoint: u_col_fft.next_tag[0]...

Two paths, from ``feed_pos[5]`` and ``next_tag[0]``, reach the endpoint
with the same slack to the last printed digit; their capture times differ
by their common-path credit. The timer reports either one as the worst, in
another order from the netlist than from the database, and not always the
same from one run to the next: on the release base, built by the same
flow, the check passed. Both sides list the same paths, so the views agree; the
check had compared only the path that each side happened to pick.

The check now compares such an endpoint (same slack, other times) on all
its paths at the worst slack: each side lists up to 20 paths into it
(``flow/handoff_ties.tcl``), and the two lists of tied paths must hold the
same required and actual times. A list tied to its last entry may hide more
tied paths and fails as undecided; a missing endpoint or a session warning
fails as before. Any other difference fails at once, as before.

Run in the check's own session procedures on the release base, both sides
listed 12 paths into this endpoint, for setup and for hold, in the same
order, and the comparison found no problem. ``tie_problem`` was then given
made-up lists: the same two tied paths in the other order passed, and each
of these failed:

.. code-block:: text

   one tied path 1 ps later at both ends: 'a path at the worst slack is 40.5720 1.5170 39.0550 with the hand-off, 40.5710 1.5160 39.0551 with the constraints'
   tied path missing: '1 paths at the worst slack with the hand-off, 2 with the constraints'
   tied to the end of the list: 'undecided: all 20 paths listed with the hand-off have the slack 39.0551'
   no path: 'no path listed with the hand-off'

In the full checks of this section no endpoint tied, so the extra sessions
did not run there.

Control repair
--------------

``make handoff handoff-flight`` and then ``make handoff-flight-b`` wrote
and checked the views of the three databases of run control_repair in its
build folder, at commit fb74a10, after its sign-offs. The memory test SDC
files now hold case analysis only on ``scan_en`` and ``test_mode``, so
``bist_en`` is timed in them (``set_case_analysis 0 [get_ports {bist_en}]``
stands in the functional files alone).

.. code-block:: text

   base
   func slow: worst slack max 0.0788, worst slack min 0.2661 (constraints)
   mbist slow: worst slack max 0.0788, worst slack min 0.2661 (constraints)
   func fast: worst slack max 2.7474, worst slack min 0.0963 (constraints)
   mbist fast: worst slack max 2.5296, worst slack min 0.0963 (constraints)
   mean table value 1.7596 / 1.1035 / 0.7335 at slow / typ / fast
   handoff_check: all checks passed

   flight (build/flight)
   func slow: worst slack max 0.0801, worst slack min 0.2977 (constraints)
   func fast: worst slack max 2.7413, worst slack min 0.0791 (constraints)
   mbist fast: worst slack max 2.5296, worst slack min 0.0791 (constraints)
   handoff_check: all checks passed

   flight revision 2 (build/flight_b)
   func slow: worst slack max 0.0798, worst slack min 0.2977 (constraints)
   func fast: worst slack max 2.7467, worst slack min 0.0791 (constraints)
   mbist fast: worst slack max 2.5307, worst slack min 0.0791 (constraints)
   handoff_check: all checks passed (16.0 minutes, views and check)

Each line is matched by the same figure read from the views (``hand-off``)
at every corner. No endpoint tied in these checks either, so the tie
comparison has still not run inside a full check.

Core reset configuration
------------------------

``make handoff handoff-flight`` and then ``make handoff-flight-b`` wrote
and checked the views of the three databases of run core_reset_config in
its build folder, at commit 0e1b204, after its sign-offs. The first call
took 22 minutes and the second 10.

.. code-block:: text

   base
   func slow: worst slack max 0.0868, worst slack min 0.2962 (constraints)
   mbist slow: worst slack max 0.0868, worst slack min 0.2962 (constraints)
   func fast: worst slack max 2.8652, worst slack min 0.0719 (constraints)
   mbist fast: worst slack max 2.7120, worst slack min 0.0719 (constraints)
   mean table value 1.7924 / 1.1245 / 0.7495 at slow / typ / fast
   handoff_check: all checks passed

   flight (build/flight)
   func slow: worst slack max 0.0694, worst slack min 0.2847 (constraints)
   func fast: worst slack max 2.8575, worst slack min 0.0908 (constraints)
   mbist fast: worst slack max 2.7129, worst slack min 0.0908 (constraints)
   handoff_check: all checks passed

   flight revision 2 (build/flight_b)
   func slow: worst slack max 0.0691, worst slack min 0.2847 (constraints)
   func fast: worst slack max 2.8517, worst slack min 0.0922 (constraints)
   mbist fast: worst slack max 2.7138, worst slack min 0.0922 (constraints)
   handoff_check: all checks passed

No endpoint tied in these checks either, so the tie comparison has still
not run inside a full check.

SRAM diodes
-----------

``make handoff``, then ``make handoff-flight`` and ``make handoff-flight-b``
wrote and checked the views of the three databases of run sram_diodes in
its build folder, with the flow and constraints of commit 2f46b6f, beside
and after its sign-offs. Each
took 13 to 14 minutes.

.. code-block:: text

   base
   func slow: worst slack max 0.0375, worst slack min 0.2061 (constraints)
   func fast: worst slack max 2.8479, worst slack min 0.0500 (constraints)
   mbist fast: worst slack max 2.6742, worst slack min 0.0500 (constraints)
   mean table value 1.8004 / 1.1289 / 0.7519 at slow / typ / fast
   handoff_check: all checks passed

   flight (build/flight)
   func slow: worst slack max 0.0603, worst slack min 0.2578 (constraints)
   func fast: worst slack max 2.8454, worst slack min 0.0974 (constraints)
   mbist fast: worst slack max 2.6759, worst slack min 0.0974 (constraints)
   mean table value 1.8036 / 1.1299 / 0.7520 at slow / typ / fast
   handoff_check: all checks passed

   flight revision 2 (build/flight_b)
   func slow: worst slack max 0.0605, worst slack min 0.2578 (constraints)
   func fast: worst slack max 2.8442, worst slack min 0.0919 (constraints)
   mbist fast: worst slack max 2.6759, worst slack min 0.0919 (constraints)
   mean table value 1.8082 / 1.1325 / 0.7536 at slow / typ / fast
   handoff_check: all checks passed

No endpoint tied in these checks, so the tie comparison has still not run
inside a full check.
