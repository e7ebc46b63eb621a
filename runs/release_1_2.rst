Release 1.2
===========

The release run is ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a
clean clone of main with ``build/`` linked to an empty folder. make built
the base from synthesis to GDS, with the spare cells, then ran, three at a
time, the release sign-off of signoff/fncc.toml on ``build/flow`` and the
own checks on it, the flight ECO, the release sign-off of
signoff/fncc_flight.toml on ``build/flight`` and its own checks, the
resynthesis of the patched RTL, the revision 2 stage, and the release
sign-off of signoff/fncc_flight_b.toml on ``build/flight_b`` with its own
checks. It ran twice.

First run: commit 1e6d593
-------------------------

All three sign-offs gave SIGNOFF PASS, and the own check ``clock_tree``
failed on each database, so make ended with status 2 after 129.6 minutes:

.. code-block:: text

   base:              FAIL 168 registers are clocked by neither clock or by both
   flight:            FAIL 168 registers are clocked by neither clock or by both
   flight revision 2: FAIL 163 registers are clocked by neither clock or by both
   clock_tree: FAIL
   SIGNOFF PASS fncc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fncc_flight: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fncc_flight_b: 31 passed; not applicable: rebuilt, levels, faults

The 168 are the spare flip-flops, whose clock pins the spares stage ties
low, and 163 are those that revision 2 left free (it joined five to the
tree). The script predates the spares and counted every register outside
the two clocks as a fault. Because make stops a target at its first failing
command, the spare listing and the grid comparison after ``clock_tree`` did
not run in this run. Runs ninth_route, fourth_flight and flight_rev2 had
not run ``clock_tree`` on their databases, so this was the first run of it
on a database with spares.

Commit 614fc80 counts a spare flip-flop that no ECO has taken apart from
the clocked registers and passes it only with its clock pin on a tie-low
cell; every other register still needs exactly one clock. On a copy of the
release base it failed with one spare's clock pin left open (``167 spare
flip-flops are off the tree``, ``FAIL 1 registers ...: spare_0_dff0/CLK (no
clock)``) and with one functional flip-flop's clock pin left open (``FAIL 1
registers ...: band_data[10]$_DFF_P_/CLK (no clock)``), and passed on the
release base itself.

Second run: commit 614fc80
--------------------------

The same command on a clean clone of commit 614fc80 and another empty
build folder ended with status 0 after 129.6 minutes on 15 cores
(``real 129m35.238s``, ``user 999m7.497s``). The flow, constraints, RTL,
patches and sign-off configuration are those of runs ninth_route,
fourth_flight and flight_rev2; the later commits change the hand-off
check and documents only.

.. code-block:: text

   SIGNOFF PASS fncc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fncc_flight: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fncc_flight_b: 31 passed; not applicable: rebuilt, levels, faults

   fncc figures: power_mw=63.405 setup_slack_ns=0.29314 hold_slack_ns=0.075397
       cell_area_um2=1.0193e+06 die_area_um2=4.5723e+06 synth_cells=41517
       bench_tile_interval_cycles=3267 bench_peak_latency_cycles=2892 search_ms=27.928
   fncc_flight figures: power_mw=63.462 setup_slack_ns=0.27741 hold_slack_ns=0.098833
       cell_area_um2=1.0231e+06 moved_pct=0
   fncc_flight_b figures: power_mw=63.485 setup_slack_ns=0.27025 hold_slack_ns=0.098671
       cell_area_um2=1.0231e+06 synth_cells=41738 timed_endpoints=53284

   spares: 84 clusters (82 on the grid), 23166 um2, every row point within 142.9 um
   scan_shift: PASS, eight chains, 100 bits each, 0 wrong, on all three databases
       (7170 of 7338 scan flops on chains; 7175 on flight revision 2)
   reset_xcheck: PASS, on all three
   build/flow/final.odb: 891 hold buffers, 14600.5 of 1015980.5 um2 standard-cell area
   hold_share: PASS, 1.44% is within 8%
   build/flight/final.odb: 1119 hold buffers, 18323.6 of 1019754.5 um2 standard-cell area
   hold_share: PASS, 1.80% is within 8%           (flight and flight revision 2)
   168 spare flip-flops are off the tree with the clock pin tied low   (base, flight)
   163 spare flip-flops are off the tree with the clock pin tied low   (flight revision 2)
   clock_tree: PASS, on all three
   grid_compare: PASS, 38875 shapes on Metal5 TopMetal1 (base to flight, flight to revision 2)
   PASS spares: 1344 spares unchanged since build/flow/spares.odb       (base)
   PASS spares: 1344 spares unchanged since build/flow/final.odb        (flight)
   PASS spares: 1344 spares unchanged since build/flight/final.odb      (revision 2, 35 used)

   flight: cells added 238, resized 0, moved 0 of 58867
   flight_b: 78 nets, 15291.2 um of span; 0 antenna violations
   flight_b: new endpoints, worst setup 3.378 ns, worst hold 0.143 ns (func)

The record check passed on all three (``PASS record 19 of 19``, ``20 of
20`` and ``19 of 19``): the figures lay within 2% of the rows that runs
ninth_route, fourth_flight and flight_rev2 wrote to runs/signoff.csv. The
base's and the flight's figures equal theirs to the last printed digit.
Flight revision 2's setup slack is 0.27025 ns against 0.270964 ns in run
flight_rev2, and its hold slack 0.098671 ns against 0.098652 ns; the other
figures are equal. Both release runs gave the same, and the flow and inputs
of the revision 2 stage are those of run flight_rev2 by commit; the cause
of the 0.7 ps was not traced, since that run's database is gone. The frozen check
counts 232 cells added to the flight, the ECO 238 with its antenna diodes,
as in run fourth_flight. The two runs' final netlists and DEF files are
byte for byte the same (sha256 of ``final.v`` and ``final.def`` of each
database), and their GDS files hold the same geometry (klayout's
LayoutDiff) and differ only in their time stamps.

Time by stage
-------------

From the stamp files' and reports' times in the build folder of the second
run:

=================================== ======= =======
Step                                Minutes Threads
=================================== ======= =======
synthesis, scan, floorplan, grid    1.2     8
spares                              0.9     8
placement and detailed placement    5.3     8
clock tree                          6.1     6
route                               30.0    12
repair round after routing (eco)    25.8    12
close stage                         14.0    12
finish (DEF, netlist, GDS)          0.1     6
base sign-off                       16.8    6
flight ECO (beside it)              17.5    12
flight sign-off                     18.4    6
revision 2 stage (beside it)        11.7    12
flight revision 2 sign-off          16.8    6
total                               129.6
=================================== ======= =======

For its first 30 minutes the second run shared the machine with the end of
the first, and from the route to the repair round with the hand-off views
of runs handoff (four threads), so its route and repair round took longer
than in release 1.1 (24.5 and 17.2 minutes).

Hand-off views
--------------

The hand-off views are not part of ``make signoff``. ``make handoff``,
``handoff-flight-b`` and ``handoff-flight`` wrote and checked the views of
copies of the first run's three databases; each passed its check at the
slow, typical and fast corners (run handoff, section Release 1.2).
