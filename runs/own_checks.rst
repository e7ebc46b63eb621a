Own checks
==========

The four scripts of the Own checks section in ``doc/verification.rst`` were
run on the newest databases. The routed database did not exist yet, so the
newest one with a clock tree is ``build/flow/cts.odb`` (7,186 scan
flip-flops, 332 hold buffers). The two simulations were also run on the
legalized database of the following revision, ``build/flow/detail.odb``
(7,170 scan flip-flops), which has its chains but no clock tree, and the
reset check on that revision's synthesized netlist. Every script passed on
these inputs and failed on the bad input made for it.

Scan shift
----------

.. code-block:: text

   build/owncheck/cts.v: 7186 of 7186 scan flops on chains
   chain 0: 1171 flops, 0 of 100 bits wrong, PASS
   chain 1: 1171 flops, 0 of 100 bits wrong, PASS
   chain 2: 1171 flops, 0 of 100 bits wrong, PASS
   chain 3: 1171 flops, 0 of 100 bits wrong, PASS
   chain 4: 1171 flops, 0 of 100 bits wrong, PASS
   chain 5: 1172 flops, 0 of 100 bits wrong, PASS
   chain 6: 79 flops, 0 of 100 bits wrong, PASS
   chain 7: 80 flops, 0 of 100 bits wrong, PASS
   scan_shift: PASS

On ``detail.odb`` the six ``clk_core`` chains hold 1,168 or 1,169
flip-flops and the two ``clk_ctrl`` chains 79 and 80, and all eight passed.
One run takes about three minutes. On the tree database five of the chains
start with a hold delay cell on ``scan_in``, which the trace follows.

Two bad netlists were made from the netlist of ``cts.odb``, each with one
change to the flip-flop ``u_row_fft.feed_re[35]`` in chain 4. With its SCD
pin tied low the trace stopped there, before any simulation:

.. code-block:: text

   FAIL chain 4 does not reach scan_out[4]
   scan_shift: FAIL

With its SCE pin tied low the chain was traced whole, but the flip-flop
took its functional input in every shift, and the simulation failed on
that chain alone:

.. code-block:: text

   chain 4: 1171 flops, 100 of 100 bits wrong, FAIL
   scan_shift: FAIL

The same shift was also run once with the cell models at zero delay. It
passed on ``cts.odb`` as well, so the race that the 0.1 ns output delay
guards against was not seen on this netlist. The delay is kept, because
whether the race appears depends on the order in which the simulator
schedules the events of the clock buffers.

Reset from an unknown state
---------------------------

.. code-block:: text

   build/owncheck/cts.v: resets released at 203 ns, outputs sampled from 100 ns to the release and from 303 ns to 10000 ns
   end: map_ready 0 tpl_ready 1 res_valid 0 res_last 0 reg_ack 0 bist_dout 0000000000000000
   tpl_ready first high at 692 ns
   1664 samples, 0 unknown values
   reset_xcheck: PASS

``detail.odb`` and ``build/flow/synth.v`` gave the same lines. For the bad
input, the reset pin of the ``res_valid`` flip-flop was tied high in the
netlist of ``cts.odb``. Its next state depends on itself while
``res_ready`` is low, so it stayed unknown and also held ``tpl_ready``
unknown:

.. code-block:: text

   first X: res_valid = x at 108 ns
   end: map_ready 0 tpl_ready x res_valid x res_last 0 reg_ack 0 bist_dout 0000000000000000
   tpl_ready never high
   1664 samples, 2292 unknown values
   reset_xcheck: FAIL

Hold buffer share
-----------------

.. code-block:: text

   build/flow/cts.odb: 332 hold buffers, 5421.4 of 963832.9 um2 standard-cell area
   hold_share: PASS, 0.56% is within 8%

The 332 instances named ``hold`` are the 331 and 1 hold buffers that the
clock tree stage's log reports (``RSZ-0032``), all ``sg13g2_dlygate4sd3_1``.
``detail.odb`` has none and failed (``no instance named hold<N>``). For the
share above 8%, 6,000 unplaced ``sg13g2_dlygate4sd3_1`` instances named
``hold900000`` and up were added to a copy of ``cts.odb``:

.. code-block:: text

   build/owncheck/bad_hold.odb: 6332 hold buffers, 103399.0 of 1061810.5 um2 standard-cell area
   hold_share: FAIL, 9.74% is above 8%

Clock tree figures
------------------

.. code-block:: text

   build/flow/cts.odb, placement estimate, mode func
   clock     corner sinks      count      min      max     mean     skew
   clk_core  slow  registers   7027    2.000    2.435    2.202    0.435
   clk_core  slow  sram           9    1.559    1.782    1.686    0.222
   clk_core  fast  registers   7027    0.872    1.065    0.955    0.194
   clk_core  fast  sram           9    0.675    0.778    0.731    0.103
   clk_ctrl  slow  registers    159    0.620    0.624    0.622    0.003
   clk_ctrl  fast  registers    159    0.274    0.276    0.275    0.002
   latency and skew in ns, rising edge, midway between early and late arrival
   clock_tree: PASS

The SRAM clock pins lead the mean register latency by 0.52 ns at the slow
corner and 0.22 ns at the fast one. ``detail.odb`` failed for want of a
tree. In a copy of ``cts.odb`` with the clock pin of
``u_control_regs.cfg_loaded`` disconnected, ``clk_ctrl`` counted 158
registers and the script failed with ``FAIL 1 registers are clocked by
neither clock or by both``.

==================== ============== ============== ======================
Check                cts.odb        detail.odb     Bad input
==================== ============== ============== ======================
scan shift           PASS           PASS           FAIL (trace, chain 4),
                                                   FAIL (shift, chain 4)
reset, unknown state PASS           PASS           FAIL (res_valid)
hold buffer share    PASS, 0.56%    FAIL, none     FAIL, 9.74%
clock tree figures   PASS           FAIL, no tree  FAIL, 1 register
==================== ============== ============== ======================

Not checked
-----------

The routed and final databases were not yet built, so the clock tree
figures rest on placement parasitics and the extraction branch of the
script has not run. The hold share does not include the flight ECO's
cells. The shift simulation checks shifting only, not a capture cycle, and
the reset check releases both resets together with ``res_ready`` low. The
bench covers each reset alone, on the RTL.

Routed database of close_route
------------------------------

``make own-checks`` runs the four scripts on ``build/flow/final.odb``. On
the database of run close_route, commit fb15b0f, all four passed:

.. code-block:: text

   build/owncheck/final.v: 7170 of 7170 scan flops on chains
   chain 0: 1168 flops, 0 of 100 bits wrong, PASS
   chain 5: 1169 flops, 0 of 100 bits wrong, PASS
   chain 7: 80 flops, 0 of 100 bits wrong, PASS
   scan_shift: PASS

   1664 samples, 0 unknown values
   reset_xcheck: PASS

   build/flow/final.odb: 972 hold buffers, 15870.6 of 1022002.5 um2 standard-cell area
   hold_share: PASS, 1.55% is within 8%

   clock     corner sinks      count      min      max     mean     skew
   clk_core  slow  registers   7011    2.343    3.184    2.578    0.841
   clk_core  slow  sram           9    1.963    2.432    2.149    0.469
   clk_core  fast  registers   7011    0.966    1.347    1.063    0.380
   clk_core  fast  sram           9    0.788    1.032    0.885    0.244
   clk_ctrl  slow  registers    159    0.816    0.840    0.833    0.024
   clk_ctrl  fast  registers    159    0.318    0.338    0.330    0.020
   clock_tree: PASS

The eight chains all shifted without a wrong bit. Hold buffers grew from
332 to 972 over the two repair rounds after routing and still take 1.55%
of the cell area, well inside the 8% that the flight stepping allows.
Register latency on ``clk_core`` spreads over 0.84 ns at the slow corner
with extracted parasitics. The clock_tree run read 0.42 ns on placement
parasitics, so the two are not directly comparable, and the spread was not
traced further in this pass. Setup and hold meet sign-off with it.
