Flight revision 2
=================

``make flight-b`` built flight revision 2 on the flight database of run
fourth_flight, at commit b4a5b03, in 8.9 minutes beside other runs. A
first trial of the stage on the flight database of run eighth_route, at
earlier commits, showed the faults listed at the end.

Logic difference
----------------

``scripts/logic_diff.py`` compared the fan-in of every register and output
port of the base netlist and of the patched RTL's synthesis (41,510 and
41,731 cells, buffers and ties aside):

.. code-block:: text

   registers and output ports: 7179 before, 7184 after
   added: 5
     res_data[55] <- res_ready res_valid u_result_port.beat u_result_port.entry[94] u_result_port.entry_valid
     u_picker.frame <- pick_last pick_valid u_picker.frame u_sequencer.pick_slot u_sequencer.slot_frame[0] u_sequencer.slot_frame[1]
     u_result_port.entry[94] <- u_picker.frame
     u_sequencer.slot_frame[0] <- map_frame tile_start u_bist_port.datapath_run u_sequencer.slot_frame[0] u_sequencer.tile_slot
     u_sequencer.slot_frame[1] <- map_frame tile_start u_bist_port.datapath_run u_sequencer.slot_frame[1] u_sequencer.tile_slot
   removed: 0
   fan-in changed: 83

80 of the 83 changed registers gain ``u_picker.frame``: the picker's state,
its list entries and the result queue's fields, all behind
``result_blank``. The other three (``cfg_pending[1]`` and two transpose
shift registers) lose a fan-in that the new synthesis found redundant, and
equivalence shows them unchanged. The ID's new value changes no fan-in and
is not listed. In gates the change is one new input to the one load of
``u_picker.overflow`` that computes ``result_blank`` (found by the loads'
fan-out), the D inputs of ``reg_rdata[0]`` and ``reg_rdata[1]``, the
output ``res_data[55]``, which was tied low, and five new flip-flops.

Spares used
-----------

The recipe took 33 spares, 5 of them flip-flops, and the hold step two
delay spares, all near the L's inside corner and the south edge: the
sequencer's logic from clusters 35 to 37, the picker's and the result port's from clusters 20 to
22, and the ID decode from clusters 83, 5 and 19. Every flip-flop's clock
is a leaf of the subtree of its bank's register with fewer than eight
sinks, and each one shifts ahead of the nearest flop on that leaf:

.. code-block:: text

   flight_b: slot_frame_1 shifts ahead of tpl_point_last$_DFF_P_
   flight_b: slot_frame_0 shifts ahead of map_frame$_DFF_PN0_
   flight_b: frame shifts ahead of u_normalizer.sums_valid$_DFF_PN0_
   flight_b: entry_frame shifts ahead of u_result_port.entry\[71\]$_DFFE_PP_
   flight_b: result_bit shifts ahead of res_data\[38\]$_DFFE_PN0P_
   flight_b: hold spare_36_dff1/D at 0.085 ns, spare_37_delay0 ahead of it
   flight_b: hold spare_36_dff0/D at 0.089 ns, spare_36_delay0 ahead of it

The stage routed 78 nets again, 34 of them new, with no antenna violation.
The new nets span 5,352 um in all by the half perimeter of their pins, the
longest ``eco_id_read`` (498 um, from the address decode at the south edge
to the two read data bits) and ``eco_next_0`` (396 um). ``res_data[55]``
runs 715 um from its spare buf_4 to the south edge. The worst new endpoint
read +3.378 ns of setup and +0.143 ns of hold in functional mode on the
stage's extraction.

Sign-off
--------

``signoff run signoff/fncc_flight_b.toml --record`` gave SIGNOFF PASS (30
checks) and wrote the fncc_flight_b rows of runs/signoff.csv. Equivalence
proved the final netlist against the resynthesized patched netlist, with
the spare flip-flops matched to the new registers. The frozen check held
the base layers, ports, pins, pin order and outline to the flight database
and counted no cell added, removed, resized or moved, and 142 nets
rerouted. The bench (twelve runs with ``test=frame``), coverage (95.78% of
lines, 95.83% of branches) and mutants (28 of 30, 19 of 20) ran on the
patched copy.

======================= ================= ==================
Figure                  Flight            Flight revision 2
======================= ================= ==================
setup, sign-off         +0.277 ns         +0.271 ns
hold, sign-off          +0.099 ns         +0.099 ns
power, workload         63.462 mW         63.485 mW
clock pin slew, typical 89.5 ps           89.5 ps
port register skew      0.345 ns          0.345 ns
cells added, removed,   232, 0, 0, 0      0, 0, 0, 0
resized, moved
======================= ================= ==================

Trial faults
------------

On the eighth route's flight database the stage first stopped on a scan
connection counted as a load of ``result_blank`` (now scan pins end no
cone), then on a port net whose antenna diode hid its port buffer, and then
on a call that this OpenROAD lacks. The first complete trial left one
antenna violation (a 190 um Metal3 run into a delay cell's small input
gate), so delay spares are now taken beside the net's driver and a pin
still over the rule gets a spare buf_4. Its sign-off then failed the fanout
limit of 8 on two reset nets that the new flip-flops had joined, and
counted the tie cell freed from ``res_data[55]`` as removed, because it was
left without a net. A new load on a full net now takes a net of the same
tree with room, and the freed tie keeps a net of its own. That trial's
sign-off also failed the clock pin slew of the eighth route's base (run
eighth_route). The stage's in-session timing read -7.2 ns at the
``reg_rdata`` bits with every mode's exceptions loaded, where a fresh
session reads +5.4 ns, so the new endpoints are now timed in a session of
their own a mode.

Not checked here: the own checks (scan shift, four-state reset) ran on the
trial database (both passed, the scan shift through all eight chains with
the new flip-flops) and run on this one in the release run.
