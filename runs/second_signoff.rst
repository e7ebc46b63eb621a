Second sign-off
===============

The whole sign-off ran on the routed database of close_route, built by
``make finish`` from commit fb15b0f, with ``signoff run
signoff/fncc.toml -j 12 --out build/signoff/full3``. It took 21 minutes.
signoff/pending still held the rows of first_signoff.

.. code-block:: text

   SIGNOFF FAIL fncc (not signed off): 20 passed; failed: equiv, rtl, grid,
   ir, drc, lvs, slack, electrical, record; open: clocks; not applicable:
   frozen, rebuilt, levels, faults

Equiv, rtl, grid, ir, drc, lvs and slack failed only because their pending
rows no longer matched anything, so each of them passes on its own now.
signoff/pending was cut to the three items that still fail.

=============================== ======================== ==========================
Item                            first_signoff            This run
=============================== ======================== ==========================
equiv, rtl                      625 and 682 registers    pass (RTL of commit 791fc6b)
grid, lvs                       VDD cut in one row       pass
IR drop, VDD and VSS            not computed             0.106% and 0.084%
drc                             2 NW.b1 markers          pass (no marker)
setup, worst mode and corner    -2.276 ns                +0.296 ns
hold, worst mode and corner     +0.042 ns                +0.054 ns
recovery, slow corner           -1.111 ns                pass
port buffers                    341 ports without        pass
power on the workload           77.7 mW                  78.9 mW
clock pin slew, typical         178 ps at 5 pins         210 ps at 4 pins
slew, slow corner               811 pins over            50 pins over
capacitance, slow corner        31 pins over             3 pins over
=============================== ======================== ==========================

What still fails:

* Slew at 50 pins at the slow corner, worst ``A_BIST_ADDR[5]`` of
  ``u_ms0`` and ``u_ms1`` at 2.178 ns against the SRAM's 0.595 ns. Most are
  SRAM test-bus inputs behind buffers that the second repair round added
  while it timed their nets with no wire (run close_route).
* Capacitance at three pins: ``fanout13471`` at 312 fF against 300 fF, from
  the same repair, and ``A_DOUT[14]`` of ``u_en`` at 73.1 fF against 64 fF.
* Clock slew at the typical corner, 210 ps against 150 ps at four of 7,170
  clock pins (``mbist_din[25]``, ``mbist_din[26]``, ``mbist_bm[24]`` and
  ``u_transpose.read_word3[19]``). The tree hangs these registers directly
  on an upper-level net of 1.2 mm with leaf buffers, driven by one
  ``sg13g2_buf_8`` (``clkbuf_7_39_0_clk_core_regs``).
* The record of main figures, since cell area, wire length and setup moved
  by more than 2%. A run with ``--record`` of the checks that give them
  (``--only size,placement,routing,slack,exceptions,constrained,sdc,power,
  goals,electrical,clocks``) wrote 13 figures to ``runs/signoff.csv``.
  Its goals check stopped with an error, since the bench figures that the
  goals use come only from the bench check, which that run left out. Goals
  passed in the whole run.

DRC ran without the kit's extra rules (``decks.extra_rules = false``), and
density was not checked. Sign-off's extraction read setup 0.22 ns better
than the flow's own (+0.296 against +0.074 ns).

Earlier run
-----------

The same command had run on the database of route_repair's second attempt
(copied to ``build/snap1``), beside the close stage. It found hold missed
by 0.022 to 0.035 ns at one or two endpoints in every mode, from
``u_transpose.pin_addr_a[8]`` to ``A_ADDR[8]`` of ``u_tr1``, 27 slew and one
capacitance misses, and the same four clock pins at 198.5 ps. Setup passed
at +0.155 ns, and grid, IR drop, LVS and DRC passed as above. The close
stage's wider hold margin mended the hold miss.
