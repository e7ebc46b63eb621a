Configuration crossing times
============================

The Interface chapter bounds two times of the configuration crossing: a
written word reaches the core copy at most 20 control cycles after its
acknowledge, and ``STATUS.config_done`` reads 1 at most 50 control cycles
after the release of either reset when no word is written in the meantime.
The bench checks the first with two write sequences at five clock phases in
``crossing``. For the second it checks the block's own, shorter figure after
a core reset, because a sender that acts on an older status word sends the
words twice and still meets 50.

``tests/unit/control_regs/crossing_times.py`` simulates ``control_regs``
with the block's three reset synchronizers in Icarus
(``tb_crossing_times.v``). Each of 600 trials draws a clock phase, a reset
time and a seed. The restore test applies a control reset of 200 ns and then a core
reset of 100 ns and reads ``config_done`` as a STATUS read returns it. The
lag test makes 200 back-to-back writes of random REGION, FLOOR and
MASK_MIN values, each a full four-phase access with up to three idle
cycles after it, and fails a value that is not in the core copy 20 control
cycles after its acknowledge unless its register was written again. The
reset test applies 12 core resets, a quarter of them shorter than 8.2 ns
and the others held through up to four writes and up to 400 ns more, with
up to two writes before each. It fails when the core copy differs from the last
written values as ``cfg_done`` rises after a release, and times a word
written during a reset from the release. On the RTL of commit 63599d7:

.. code-block:: text

   crossing_times: 600 trials; config_done at most 14.99 control cycles after a control reset and 13.99 after a
       core reset; words in the core copy at most 10.67 cycles after their acknowledge or the core's release,
       0 later than 20 or stale when cfg_done rose; cfg_done at most 9.36 cycles after a core release with writes
   crossing_times: PASS

In these trials the core acknowledged a request without taking it, after a
reset too short for the control side to withdraw the request first, in 13
of the 240 resets of seeds 1 to 20 (counted with a monitor on ``cfg_skip``
in a copy of the testbench).

The RTL of commit b33aa9f, with the control side's new port added unused,
fails the reset test (40 trials):

.. code-block:: text

   crossing_times: 40 trials; config_done at most 14.89 control cycles after a control reset and 20.38 after a
       core reset; words in the core copy at most 11.63 cycles after their acknowledge or the core's release,
       441 later than 20 or stale when cfg_done rose; cfg_done at most 17.60 cycles after a core release with writes
   crossing_times: FAIL
   FAIL word 1: 6cc0ffd9 in the core copy when cfg_done rose 2.19 control cycles after a release, 579485af written
   FAIL word 2: 000000fb in the core copy when cfg_done rose 2.19 control cycles after a release, 0000012c written

Its restore figure after a core reset, 20.71 over 600 trials, falls to
13.99 because the control side now learns of the reset directly instead of
from two status words.

The same script on two other copies of ``control_regs`` (``--rtl``, 100
trials each):

.. code-block:: text

   commit 593086e, one word per handshake (a dummy port added):
   crossing_times: 100 trials; config_done at most 34.98 control cycles after a control reset and 36.83 after a
       core reset; words in the core copy at most 19.66 cycles after their acknowledge, 1462 later than 20
   crossing_times: FAIL

   status_age set to 2 at the end of a round (mutant 7 of the default draw, by hand):
   crossing_times: 100 trials; config_done at most 14.97 control cycles after a control reset and 27.78 after a
       core reset; words in the core copy at most 10.67 cycles after their acknowledge, 0 later than 20
   crossing_times: FAIL

The bench therefore reads STATUS 23 control cycles after each release of
``rst_core_n`` alone in ``reset_core`` and ``crossing``. With that check,
sign-off's default draw catches mutants 7 and 110 (``status_age == 2``
held true), which had survived the first draw on this RTL, and the
survivors are again 6, 28 and 91. Copies of the RTL with each of the two
mutants written by hand fail ``reset_core`` with ``core reset with a
template loading: STATUS reads 00000006, config_done still low 23 control
cycles after the release``.

Both figures are measured, not derived. The restore figure leaves 2.3
cycles to the check, and core resets close together, as in the last case of
``reset_core``, are held to 50.

On the RTL of commit 0349b46 the script gives the same figures, with the
core reset figure between 12.00 and 13.99 control cycles over the 600
trials. The default draw on that RTL leaves mutants 7 and 110 of the control
registers. Three copies of ``control_regs`` written by hand (``--rtl``, 600
trials each):

.. code-block:: text

   status_age set to 2 in the round branch (the earlier hand-made mutant 7):
   crossing_times: 600 trials; config_done at most 14.99 control cycles after a control reset and 22.91 after a
       core reset; words in the core copy at most 10.67 cycles after their acknowledge or the core's release,
       0 later than 20 or stale when cfg_done rose; cfg_done at most 9.36 cycles after a core release with writes
   crossing_times: PASS

   bit 1 of the status_age hold value stuck at 1 (mutant 7 as drawn, on Yosys's $mux of line 304):
   crossing_times: 600 trials; config_done at most 14.99 control cycles after a control reset and 13.99 after a
       core reset; words in the core copy at most 10.67 cycles after their acknowledge or the core's release,
       0 later than 20 or stale when cfg_done rose; cfg_done at most 9.36 cycles after a core release with writes
   crossing_times: PASS

   core_running tied to 1 (mutant 110, u_core_running_sync.second stuck at 1):
   crossing_times: 600 trials; config_done at most 14.99 control cycles after a control reset and 20.71 after a
       core reset; words in the core copy at most 18.33 cycles after their acknowledge or the core's release,
       320 later than 20 or stale when cfg_done rose; cfg_done at most 26.52 cycles after a core release with writes
   crossing_times: FAIL

Run again trial by trial, the restore test reads ``config_done`` 1 later
than 17 control cycles after the core reset in 136 of the 600 trials with
the first copy, in none with the drawn mutant 7 and in 248 with mutant 110.
The drawn mutant lets ``status_age`` reach 2 one cycle after a round
instead of after two status words. With a monitor on ``resend`` in a copy
of the testbench, it resent the words after 84 of the 607 core resets
shorter than a ``clk_core`` cycle in the reset test of 200 trials, and after
none of the 1,993 longer ones. A second copy applies 40 pulses of 0.2 to
8.2 ns at random times in each of 50 trials:

========================= ============= ============= ==================
RTL                       Pulses        Later than 17 ``config_done`` 1
========================= ============= ============= ==================
0349b46                   2,000         0             12.00 to 14.96
drawn mutant 7            2,000         218           12.00 to 24.89
========================= ============= ============= ==================

The late pulses of the drawn mutant read 1 from 21.0 cycles on. The
script's restore limit is still 23 cycles, so it passes both copies of
mutant 7. The bench now reads STATUS 17 control cycles after each release
of ``rst_core_n`` alone, including 24 pulses of 0.4 to 7.6 ns in each of
``reset_core`` and ``crossing``, and during its core resets of 30 control
cycles or more, where mutant 110 reads ``config_done`` 1. Copies of the RTL
with each of the three mutants fail ``reset_core`` and ``crossing``.
