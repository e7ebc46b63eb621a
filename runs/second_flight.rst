Second flight ECO
=================

``make flight`` ran the flight stepping's ECO twice on the base database of
sixth_route (``build/flow``) and its extraction, each time into
``build/flight``. Both runs share two changes against flight_eco (commit
9819e5f): the nets that timing repair adds are repaired on the placement
estimate, as the base repair round does, and a net left near its slew or
capacitance limit on the extraction gets a buffer beside its driver through
the same procedure as the base (flow/eco_lib.tcl).

First try, slew margin 20% on the extraction
--------------------------------------------

The first run (commit 9819e5f, 40 minutes on 12 threads) repaired slew on
the extraction with a margin of 20%:

.. code-block:: text

   [INFO RSZ-0034] Found 75 slew violations.
   [INFO RSZ-0038] Inserted 56 buffers in 58 nets.
   flight: cells added 281, resized 19, moved 13 of 60824
   flight func: 2 slew and 0 capacitance violations

The flow's own extraction then read ``A_BIST_BM[4]`` of ``u_ms0`` and
``u_ms1`` at 0.61 ns against 0.595 ns. On the base that test-bus net is
driven by its bank buffer (``testbus_spectrum_1076292``, sg13g2_buf_4) and
reads 0.50 ns at the worst of its four SRAM pins, which is within 10% of
the limit but not within 20%. The repair at 20% split it with an
sg13g2_buf_2 (``load_slew13612``) for the u_ms0 and u_ms1 pair, placed
about 240 um east of their pins and 180 um from each in y, and that weaker
driver's routed branch came out slower than the whole net had been. The flight sign-off of that database was stopped once this was
found.

Second try, the base's margin of 10%
------------------------------------

Commit 05c36e2 repairs slew on the extraction with the base repair's 10%.
The run took 41 minutes on 12 threads, most of it in the incremental
detailed route and its antenna rounds (1 net, then 0).

.. code-block:: text

   flight before fast: setup 2.796 ns (tns 0.000), hold 0.012 ns (tns 0.000)
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO RSZ-0046] Found 194 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   nets_near_limit: 2000 slew and 2000 capacitance rows read, 2 nets near a limit
   flight_slew: u_multiplier.ts0_dout\[17\] buffered at u_multiplier.u_ts0.u_macro/A_DOUT[17]
   flight_slew: u_transpose.dout2\[13\] buffered at u_transpose.u_tr2.u_macro/A_DOUT[13]
   flight: 396 nets to reroute
   flight: cells added 205, resized 0, moved 0 of 60824
   flight: 1010 hold buffers, 16496.5 of 1020458.5 um2, 1.62% of cell area
   flight func: 0 slew and 0 capacitance violations

Base and flight
---------------

============================ ======================== ========================
Figure                       Base (sixth_route)       Flight ECO
============================ ======================== ========================
cells added                  -                        205
cells resized                -                        0
cells moved                  -                        0 of 60,824
hold buffers, cell area      1.31%                    1.62%
setup, slow, own extraction  +0.045 ns                +0.058 ns
hold, fast, own extraction   +0.032 ns (40 ps)        +0.068 ns (60 ps)
slew over limit, own count   0                        0
============================ ======================== ========================

The hold-buffer share counts the cells named ``hold*``, as the hold share
check does.

Flight sign-off
---------------

``make flight-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` ran the
whole sign-off of signoff/fncc_flight.toml on the second try's database
(28 minutes, beside the hand-off targets) and wrote the flight's figures
to runs/signoff.csv for the first time. signoff/pending still held the
flight's slew row of flight_signoff when it started.

.. code-block:: text

   SIGNOFF FAIL fncc_flight (not signed off): 29 passed; failed: electrical;
   not applicable: rebuilt, levels, faults, record
   fail pending/slew/*: nothing fails under the pending row
        fncc_flight:electrical:slew/*: remove the row

Every electrical item passed; the only failure was the row that no longer
matched anything, which was then removed, leaving signoff/pending empty.

========================== ========================== ==========================
Item                       flight_signoff             This run
========================== ========================== ==========================
setup, worst               +0.307 ns                  +0.352 ns
hold, worst (60 ps)        +0.055 ns                  +0.077 ns
frozen                     pass: 341 added, 65        pass: 201 added, 0 resized,
                           resized, 37 moved (0.06%)  0 moved (0%), 533 nets
                                                      rerouted
slew, slow corner          11 pins over, worst        pass, worst A_BIST_BM[13]
                           0.675 ns (0.595)           of u_ms0 0.539 ns (0.595)
capacitance, slow corner   pass                       pass, worst A_DOUT[26] of
                                                      u_en 44.0 fF (64)
clocks, port skew          pass, 0.387 ns             pass, 0.388 ns
IR drop, worst rail        0.093%                     0.093% (1.11 mV, VDD)
drc, lvs, grid, routing    pass                       pass
goals                      pass                       pass, moved_pct 0 (at most 3)
========================== ========================== ==========================

The frozen check counts 201 cells added where the ECO's own count gives
205; the difference was not traced (the ECO counts every instance that
was not in the base database apart from filler cells).
