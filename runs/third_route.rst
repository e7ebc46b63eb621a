Third route
===========

The third run is the first to go from the current netlist through ``make``
(floorplan to route), with the fixes that first_signoff called for:

* wires estimated at 0.186 fF and 2.0 ohm per micron from placement on
  (run wire_estimate), in place of the LEF's Metal3 and Metal5 values;
* a buffer at every switching port (286 inputs, 165 outputs), inserted
  after scan stitching so that the scan outputs have one too;
* the row under the notch's south edge shortened to end at the notch's west
  edge, so that no cell sits on a rail that the grid cannot draw;
* rows kept 4 um from the SRAMs above and below, which clears the NW.b1
  spacing above the mirrored transpose SRAMs;
* clock pins held to 0.22 ns of slew at the slow corner while the tree is
  built and repaired;
* route on 12 threads.

Results
-------

The floorplan check passed on the legalized database, with 956,811 um2 of
cells (53.6% of the L) against 902,337 um2 before, the difference being the
larger buffers that the new estimate calls for.

======================== ================ ================ =================
Stage                    Setup, slow (ns) Hold, fast (ns)  Source
======================== ================ ================ =================
place (func, mbist)      +0.080, +0.059   not repaired     flow estimate
cts (every mode)         +0.065           +0.060           flow estimate
global route (func)      +0.654           -0.102           global routes
route (func, mbist)      -0.531           -0.066           extracted
======================== ================ ================ =================

Global routing had no overflow. The router ended with no markers after two
rounds of antenna repair (43 nets after the first detailed route, then 6,
then 0). The whole route stage took 59 minutes. Total signal wire is
3.86 m, against 3.76 m in second_route.

The datapath reset, which missed recovery by 1.111 ns at first_signoff,
now meets it by 0.323 ns, since its fanout tree was sized for the real
wires. The worst setup path is inside the peak picker, where an
``sg13g2_o21ai_1`` drives 66 fF of routed wire to ``u_picker.load_entry``:

.. code-block:: text

   1    0.066    1.023    0.918   10.685 ^ _67027_/Y (sg13g2_o21ai_1)
                 1.023    0.012   10.698 ^ u_picker.load_entry$_DFF_PN0_/D
                                  -0.531   slack (VIOLATED)

At the 1.5 ns limit, 26 pins broke slew after routing, the worst at
2.42 ns, and four repair buffers drove more than eight loads. These and
the 0.531 ns are left to the repair on extracted parasitics
(``flow/eco.tcl``), which is recorded in route_repair.

Global routing reads setup 1.2 ns better than extraction, because it takes
the layers' resistance and capacitance from the LEF, so it is not used to
judge timing.
