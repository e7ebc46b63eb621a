Sixth route
===========

The sixth run built the base database from an empty build folder with
``make``: synthesis to the route at commit 65160b6, then the repair round
and ``finish`` at commit 9819e5f. The two commits give every stage up to
the route the same input digests, so the stages through the route are
fifth_route's, and their figures came out the same to the picosecond. The
one change is in the repair round after routing:

* After the last slew repair on the extraction, every net whose pins are as
  they were when the extraction was read, and whose slew is within 10% or
  whose capacitance is within 20% of its limit at either corner, gets an
  sg13g2_buf_4 beside its driver (``nets_near_limit`` and
  ``buffer_at_driver`` in flow/eco_lib.tcl). repair_design finds such a net
  by its extracted parasitics but sizes the fix by the wire estimate, under
  which a long two-pin net such as an SRAM output reads below its limit, so
  it leaves the net as it was. That is how fourth_signoff found
  ``A_DOUT[3]`` of ``u_tr2`` at 68.8 fF against 64 fF.

Stage times on 15 cores: synthesis to detailed placement 12 minutes, clock
tree 8, route 63 (12 threads), repair round with its incremental route 57
(12 threads), finish under one.

Repair round
------------

.. code-block:: text

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   nets_near_limit: 2000 slew and 2000 capacitance rows read, 11 nets near a limit
   eco: u_transpose.dout2\[3\] buffered at u_transpose.u_tr2.u_macro/A_DOUT[3]
   ...
   eco: 11 nets buffered at their driver
   eco: 458 cells added, 1049 nets changed

The first two lines are the last repair_design on the extraction, which
inserted nothing. Of the 11 nets buffered, ten are SRAM outputs (seven of
``u_tr2``, two of ``u_tr0``, one of ``u_en``) and one is a gate output.
The incremental route ended with no markers after three antenna rounds (13
nets, then 1, then 0), without falling back to a full route.

======================== ================ ================ =================
Stage                    Setup, slow (ns) Hold, fast (ns)  Source
======================== ================ ================ =================
cts (every mode)         +0.105           +0.060           flow estimate
global route (func)      +0.668           -0.032           global routes
route (func, mbist)      -0.596           -0.051           extracted
eco                      +0.045           +0.032           extracted
======================== ================ ================ =================

Against fifth_route's eco row (+0.047 and +0.032 ns) setup lost 2 ps and
hold is unchanged. Sign-off on this database is run fifth_signoff.

.. image:: sixth_route.png
