Configuration restore time
==========================

The control side sends the configuration words again after a reset of
either domain, and ``STATUS.config_done`` reads 1 once a status word that
is certain to be new shows the core's copy complete. The Interface chapter
promises 1 within 50 control cycles of the release when no word is written
in the meantime. The bench checks the block's own, shorter figure after a
core reset, because a sender that acts on an older status word sends the
words twice and still meets 50.

``tests/unit/control_regs/restore.py`` simulates ``control_regs`` with the
block's three reset synchronizers in Icarus at 600 random clock phases and
reset times, each trial with a control reset of 200 ns and then a core reset
of 100 ns, and reads ``config_done`` as a STATUS read returns it. On the RTL
of commit b33aa9f:

.. code-block:: text

   restore: 600 trials, config_done at most 14.99 control cycles after a control reset, 20.74 after a core reset
   restore: PASS

With ``status_age`` set to 2 at the end of a round (mutant 7 of the default
draw, written by hand into a copy of the RTL, ``--rtl``), the same script
fails:

.. code-block:: text

   restore: 100 trials, config_done at most 14.96 control cycles after a control reset, 27.62 after a core reset
   restore: FAIL, limit 23 cycles

The bench therefore reads STATUS 23 control cycles after each release of
``rst_core_n`` alone in ``reset_core`` and ``crossing``. With that check,
sign-off's default draw catches mutants 7 and 110 (``status_age == 2``
held true), which had survived the first draw on this RTL, and the
survivors are again 6, 28 and 91. Copies of the RTL with each of the two
mutants written by hand fail ``reset_core`` with ``core reset with a
template loading: STATUS reads 00000006, config_done still low 23 control
cycles after the release``.

The figure is measured, not derived: 600 trials found 20.74 control cycles
at most, which leaves 2.3 cycles to the check. Core resets close together,
as in the last case of ``reset_core``, are held to 50.
