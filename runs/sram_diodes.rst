SRAM diodes
===========

Measured on the GDS with the SRAMs' own metal and gates, eleven nets of run
core_reset_config broke the antenna rule on all three databases, the worst
at 257 against 200 (``u_ts1`` ``A_ADDR[5]``, Metal2). Every one ended at an
address or test address pin of ``u_ts1``, ``u_ms1`` or ``u_ms0``. The router's own check reads the SRAMs from their abstracts and
passed them, and so does the kit's KLayout deck, which clears a gate once a
diode or driver joins its net on any layer.

``flow/diodes.tcl`` now places an ``sg13g2_antennanp`` beside every SRAM
input and beside every gate that an SRAM output drives, and the repair
round, the close stage and the flight ECO place one again wherever a repair
has split such a net from its diode. ``scripts/antenna_gds.py`` runs a copy
of the kit's deck in which a diode or driver counts only from the metal
that joins it, and it runs beside the own checks of each database.

All three databases were laid out again in the working checkout, from
synthesis, with ``build/`` linked to an empty folder. Synthesis to the
clock tree ran at commit ddc2f63 and the route and repair round at commit
b3edc55, which change none of the files those stages read. The close stage
ran at commit 2f46b6f, after the two fixes below, and finish, the flight
ECO, revision 2 and the sign-offs followed at that commit or later ones
that touch only documents and run records.

Stage readings
--------------

The stages' own sessions at the slow corner in functional mode, against run
core_reset_config:

====================== ================== ==================
Stage                  core_reset_config  this run
====================== ================== ==================
clock tree             +0.020 ns          +0.020 ns
route                  -1.217 ns          -1.200 ns
repair round           +0.087 ns          +0.042 ns
close                  +0.087 ns          +0.037 ns
====================== ================== ==================

The route stage placed 2,001 SRAM diodes before global routing. The
legalizer moved none more than 58.1 um, and global routing had no overflow.
The repair round placed 72 more, the close stage 5 and the flight ECO 4.

The first close stage passed its own route, but sign-off's electrical
check failed one pin on the base:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_multiplier.u_ts0.u_macro/A_DIN[31] 0.678 ns (at most 0.5952)

The close stage's hold repair had put an ``sg13g2_dlygate4sd3_1`` in front
of that pin. Its net was new, so it carried no extraction, and the stage
ran no electrical repair after its hold repair. The placement estimate
reads 0.76 ns on it. Commit c25022c repairs the nets of that hold repair on
the placement estimate before the diodes are placed. The first attempt
stopped in legalization (DPL-0033), because the repair grew ``wire12006``
to ``sg13g2_buf_16`` while it was locked in place, and commit 2f46b6f
legalizes resized cells with the new ones, as the repair round does. The
close stage then buffered three nets and resized one, and its route left no
pin over its slew limit.

Antenna ratios on the GDS
-------------------------

================================= ============== ===============
GDS                               Violations     Worst rule
================================= ============== ===============
base                              0              -
flight                            0              -
revision 2                        0              -
base route, SRAM diodes removed   1,300          Ant.b_Metal4
================================= ============== ===============

The last row is the route database with its 2,001 SRAM diodes deleted and
every wire left as it was. On it the check reports 56 gate polygons on
Metal2, 108 on Metal3 and 284 from Metal4 up, all inside SRAMs, so it sees
the fault at full size. The three-case test of the check passes in CI.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fncc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fncc_flight_b: 30 passed; not applicable: rebuilt, levels, faults, record

Each sign-off ran on its own with ``--record`` (``make base-signoff``,
``flight-signoff`` and ``flight-b-signoff``), which wrote every row of
runs/signoff.csv, so the record check was not compared in this run. Every
own check passed on all three databases: scan shift (eight chains, 0 of 100
bits wrong), four-state reset, hold share, clock tree, the spare check, the
grid comparison and the GDS antenna check.

==================== ============== ============== ==============
Figure               Base           Flight         Revision 2
==================== ============== ============== ==============
setup, slow          +0.339 ns      +0.358 ns      +0.358 ns
hold, fast           +0.067 ns      +0.111 ns      +0.111 ns
power, workload      63.450 mW      63.525 mW      63.551 mW
cell area            1,028,850 um2  1,034,740 um2  1,034,740 um2
clock pin slew, typ  84.1 ps        84.1 ps        84.1 ps
port register skew   0.219 ns       0.217 ns       0.217 ns
register clock skew  0.548 ns       0.548 ns       0.548 ns
hold buffers         1.31%          1.87%          1.87%
static IR drop       0.097%         0.097%         0.097%
coverage             95.7%, 95.8%   the same       -
mutants              28/30, 19/20   the same       -
==================== ============== ============== ==============

The diodes add 11,030 um2 of cell area and 0.23 mW on the workload against
run core_reset_config. The flight ECO added 364 cells and moved and resized
none (its own count), and routed 711 nets again. Revision 2 took the spares
of its recipe, needed no delay spare for hold, and routed 76 nets. Its
route left one antenna violation, at ``_60176_/A``, which the stage
repaired with the spare buffer ``spare_35_buf0`` beside the pin.

With the new exit checks the bench's mbist run passes, and the mutant draw
is unchanged: survivors 6, 28 and 91. The bist_port fault of a one-cycle
short exit (``count <= 3'd1`` in STATE_TEST) fails the bench's mbist and
crossing runs and the unit bench, which the Verification chapter lists.

Time by stage
-------------

Floorplan to the clock tree took 6 minutes, the route 15, the repair round
16, the close stage 16 and the flight ECO 18, the last while the base
sign-off shared the machine. The strict antenna deck took
12 to 15 minutes a database with four threads. The layout picture is
runs/sram_diodes.png.
