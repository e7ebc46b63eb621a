Control repair
==============

The RTL of ``control_regs``, ``pass_sequencer`` and the top level changed
in three ways (commit b33aa9f): the core side of the configuration crossing
sees a control reset through its own ``reset_sync`` and a second
synchronizer, REGION, FLOOR and MASK_MIN cross together in one handshake,
and the memory test constraints no longer hold ``bist_en`` by case
analysis. All three databases were therefore laid out again, once, from
synthesis: ``make flight`` on a clean clone of commit b48ad33 with
``build/`` linked to an empty folder, then, after a pull to commit fb74a10,
``make -k -j3 signoff SIGNOFF_FLAGS=--record``. The commits between them
change documents and unit benches only, none of which is an input of a
stage that had run, so each stage ran on the inputs of fb74a10. make ended
with status 0.

A first start at commit b33aa9f was stopped in its route. Its clock tree
stage read ``cts mbist slow: setup -0.219 ns`` in the stage's own sessions:
in the repair session the memory test constraints had been read after the
functional ones, and read_sdc keeps the earlier case analysis, so
``bist_en`` stayed at 0 and the repair never saw its paths (``No setup
violations found``). The worst path ran from ``bist_en`` through the
honour term to ``u_multiplier.u_ts1.bist_men``, -0.301 ns. Commit c3bfaf9
frees the mode pins before each mode's constraints in every repair loop and
places with the memory test constraints. The run below then read:

.. code-block:: text

   cts mbist slow: setup 0.069 ns (tns 0.000), hold 0.102 ns (tns 0.000)
   route mbist slow: setup -0.157 ns (tns -0.890), hold -0.046 ns (tns -0.086)
   eco mbist slow: setup 0.085 ns (tns 0.000), hold 0.200 ns (tns 0.000)
   close mbist slow: setup 0.079 ns (tns 0.000), hold 0.266 ns (tns 0.000)

The in-session lines ``eco repaired slow: setup -6.095 ns`` and ``close
repaired slow: setup -6.098 ns`` mix the modes' exceptions in one session;
the fresh sessions above are the stages' figures.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fncc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight_b: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote every row of runs/signoff.csv, so the record check was
not compared in this run. Every own check passed on all three databases:
scan shift (eight chains, 0 of 100 bits wrong), four-state reset, hold
share, clock tree (168 spare flip-flops off the tree, tied low, on base
and flight), the spare check and the grid comparison.

==================== ============== ============== ==============
Figure               Base           Flight         Revision 2
==================== ============== ============== ==============
setup, slow          +0.289 ns      +0.271 ns      +0.281 ns
hold, fast           +0.107 ns      +0.097 ns      +0.097 ns
power, workload      63.429 mW      63.481 mW      63.503 mW
synthesis cells      41,576         41,576         41,621
clock pin slew, typ  107.7 ps       107.6 ps       -
port register skew   0.334 ns       0.333 ns       -
register clock skew  0.650 ns       0.649 ns       -
hold buffers         809 (1.30%)    1,076 (1.73%)  as the flight
static IR drop       0.082%         0.082%         -
coverage             95.8%, 95.9%   the same       -
mutants              28/30, 19/20   the same       -
==================== ============== ============== ==============

The flight ECO added 269 cells by the frozen check (270 by its own count,
with an antenna diode), moved and resized none, and routed 725 nets again.
Revision 2 took 39 spares: the 33 cells of its recipe, two delay spares for
hold and four spare buffers for antenna violations that its route left, and
routed 82 nets. Release 1.2 took 35 and routed 78; its route left no
antenna violation.

bist_en
-------

With the sign-off's extracted parasitics and the memory test constraints,
the base's paths from ``bist_en`` read:

.. code-block:: text

   slow, setup:  u_multiplier.u_ms1.bist_men$_DFF_PN0_/D    9.499    8.955    0.544 (MET)
   fast, hold:   u_bist_port.enable_seen$_DFF_PN0_/D        0.824    1.052    0.228 (MET)

The hand-off's memory test SDC files hold case analysis only on
``scan_en`` and ``test_mode``, and the views of the base and flight pass
their check at every corner (run handoff, section Control repair).

Time by stage
-------------

Synthesis to spares took 1 minute, placement 7, the clock tree 7, the
route 47, the repair round 32, the close stage 23, the flight ECO 27 and
the three sign-offs with revision 2's stage 67, while the bench, mutant and
unit runs of the same work shared the machine. The layout picture is
runs/control_repair.png.
