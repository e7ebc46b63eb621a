Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second reading of the plan against the
requirements added S1 to S4, and A1 is a later change of architecture. P1
to P9 come from the review of the clock gating plan of release 1.1, which
changes the clock structure. Each finding below held for the plan unless
its fix column says why not, and the plan now carries its fix. The last
column names the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) and are described in the Verification chapter.

======= ======== ============================================ ============================================ ==========================================
Finding Severity Failing case                                 Fix                                          Covered by
======= ======== ============================================ ============================================ ==========================================
R1      high     The mask pass was fed in bit-reversed order   The column output is written into the map   Exact record compare in every bench run
                 of ``ky``, so the row engine paired the       spectrum store by the parity of ``kx`` and
                 wrong inputs and ``S1``, ``S2`` and ``E``     the previous column is read back in natural
                 were wrong in every tile.                     order.
R2      high     On a flat bright tile ``n*S2`` and            An offset of 128 is removed before           Word-length analysis; ``test=images``
                 ``S1**2`` agreed to within 2.4%, so the       squaring, and the square is scaled to the
                 rounding of ``S1`` moved ``E`` by 16% and     pixel's range.
                 often made it negative.
R3      high     With ``c > 0`` and ``E <= 0`` the cross       An offset is scored only when ``c > 0`` and  ``test=images`` (all-zero, constant,
                 product let noise beat every true peak, and   ``E`` is above the floor, a tile without a   half-shadowed tiles, empty mask)
                 an all-zero tile or empty mask gave           scored offset is flagged empty, and a
                 ``E = 0`` everywhere.                         template with too few mask pixels is
                                                               refused.
R4      medium   The parabola's neighbours were stored         The energy store keeps ``c`` beside ``E``    Exact compare of the fractions in every
                 nowhere, and in bit-reversed order the x      and the picker reads the neighbours back     bench run; picker unit bench
                 neighbours had already passed.                after the pass.
R5      high     Lock-step slots deadlocked at a region's end  Each pass starts when its input is complete  ``test=one_tile``, ``test=map_gap``,
                 and a pause over 3,100 cycles pushed a tile   and its output buffer is free.               ``test=workload``
                 past the latency limit.
R6      high     With ``res_ready`` low the map port still     A tile is admitted only while the result     ``test=backpressure``
                 admitted tiles without room for their         queue has room for every record in flight.
                 records.
R7      high     A control reset while a configuration         Holding registers have no asynchronous       ``test=reset_core``, ``test=reset_ctrl``
                 request was up changed the held word under    reset, every word is sent again after
                 the core's sampling, and a core reset alone   either reset, and a core reset clears the
                 left stale configuration and half-written     template-valid flag.
                 template stores.
R8      high     Memory test or scan shift could be entered    Memory test abandons the datapath first and  ``test=mbist``; scan shift simulation
                 in mid-tile, and a 0 shifted into a reset     holds the macro enables low around the       through every chain
                 synchronizer cleared the whole domain.        switch, and the reset synchronizers are
                                                               bypassed in test mode.
R9      medium   The locked limits had no slew limit, and the  ``max_slew_ns`` is locked at 1.5 and the     sign-off sdc and goals checks, run
                 search-time formula used the first clock's    formula uses the core clock's period.        fifth_signoff
                 period.
R10     high     A 120 um transpose pin channel could not      The channel is about 200 um and takes clock  Runs fourth_route (no overflow) and
                 hold its registers, clock buffers, hold       buffers and hold cells, and the transpose    fifth_signoff (hold buffers 1.31%)
                 cells and mouth nets.                         read-back shares the functional read mux.
R11     medium   The picker's running best was a one-cycle     The running best is updated at most every    Setup at the slow corner, run
                 loop of about 9.1 ns at the slow corner.      other cycle from a 16-bit score key formed   fifth_signoff; picker unit bench
                                                               over two pipeline stages.
R12     medium   The unit estimates undercounted multipliers   The estimate is 35,700 cells at 16 bits and  Run first_synthesis
                 and registers.                                the word length is set from the first
                                                               synthesis.
R13     medium   A template change broke the tile-interval     The interval is measured inside a region     ``test=workload`` figures and sign-off
                 goal.                                         and the switch is its own figure.            goals, run fifth_signoff
R14     medium   Metal5 straps over logic could not feed the   Metal1 rails join TopMetal1 straps, Metal5   Sign-off grid and IR drop checks, run
                 Metal1 rails, and a uniform pitch could miss  straps run over the SRAMs only, with one in  fifth_signoff
                 every VDD! pin of an SRAM.                    each supply band.
S1      high     Template-valid stayed set after a region's    Template-valid is cleared when a region's    ``test=one_tile``
                 last tile, so the next region's first tile    last tile is accepted and at a template's
                 entered and was scored against the old        first beat, and set only after a
                 template, and a refused template left the     successful split.
                 old one valid.
S2      high     A waiting template was accepted when the map  A region-active flag from a template's       ``test=map_gap``
                 stream paused in mid-region, and the rest of  first beat until its region record has
                 the region was scored against it.             been taken holds ``tpl_ready`` low.
S3      high     Halving in every stage of the inverse mask    The inverse mask passes do not halve, with   Word-length analysis of the Arithmetic
                 passes left about 864 counts of ``S1`` on a   one guard bit for rotation and an overflow   chapter; ``test=images``
                 dark tile, so one rounding step could         flag.
                 double ``E`` or bring it to zero.
S4      high     Configuration words reached the core in       A template's first beat copies the           ``test=registers``, ``test=reset_ctrl``,
                 mid-region, and a control reset alone         configuration into the region's working      ``test=reset_core``
                 replaced the size and floor of a running      copy, and after a core reset the template
                 region with reset values.                     port waits until every word has been sent
                                                               again.
A1      low      Exact cross-product compares of ``c**2/E``    Scores are ranked by a 16-bit logarithmic    Picker unit bench against the model; exact
                 took about 5,700 cells and missed the clock   key. Scores closer than 0.7% may tie or      record compare in every bench run
                 by 2.5 ns. A change of architecture, so it    swap, and the fit is a parabola through the
                 was reviewed like the plan.                   log scores.
P1      high     Yosys ``clockgate`` ties a gate's test pin    Synthesis ties each inserted gate's test     Own scan shift check through every chain,
                 low or leaves it open, so in shift a bank     enable to ``test_mode`` once the gates are   runs sixth_signoff and third_flight
                 whose enable is low would not shift and its   named, and the specification says so.
                 chain would break.
P2      medium   An enable now settles before the clock        The specification budgets an enable path at  Clock tree stage report, run seventh_route;
                 reaches the gate, which costs 0.24 to 0.48    7.67 - 1.05 * D - 0.2 ns, and the clock      sign-off setup at the slow corner, run
                 ns against the multiplexer select, with the   tree stage reports the worst enable slack    sixth_signoff
                 RTL frozen.                                   before routing.
P3      medium   Registers behind a gate lag ungated ones by   The tree builder counts each gate's subtree  Own clock tree check on the clock tree
                 the subtree's delay unless the tree is        when it balances the tree above it. Port     database and sign-off clock and skew
                 balanced through the gates, which would cost  register skew is read on the clock tree      checks, runs seventh_route and
                 port register skew and hold buffers.          database.                                    sixth_signoff
P4      medium   An activity file from RTL cannot name the     None needed: sign-off takes its activity     Sign-off power figure, run sixth_signoff
                 gated clock nets, so the power check would    from the workload run on the final netlist,
                 count them at the full clock rate.            with every clock pin, gated ones included.
P5      medium   Removing the multiplexers takes 0.7 point     The outline of release 1.0 is kept and       Floorplan check on the placed database,
                 off utilization, or moves the outline if it   utilization reads 51.2%, within one point.   run seventh_route
                 is derived again.
P6      medium   An SRAM clock branch that taps a net behind   Branches tap nets ahead of every gate, and   Clock tree stage, run seventh_route
                 a bank's gate loses its clock whenever that   the clock tree stage stops on a tap behind
                 bank holds, in memory test too.               one.
P7      low      A gate driving eight clock pins over 100 um   The builder put buffers under every gate,    Sign-off clock pin slew, run
                 of wire gives 0.15 to 0.17 ns at the typical  but a spread bank still left one branch at   sixth_signoff (95 ps); close stage,
                 corner, over the 150 ps limit.                158 ps. After routing, register clock pins   run seventh_route
                                                               over 0.18 ns at the slow corner get a
                                                               buffer among them.
P8      low      With ``test_mode`` as the test enable, every  None: capture must clock every flip-flop,    None
                 gate is open in capture, so a stuck-at fault  as the engines' gates already do. The
                 on a load condition is not observable by      faults are left to functional test.
                 scan.
P9      low      The plan cited a Clock gates chapter that it  The chapter is written from the synthesis    The Clock gates chapter
                 did not contain.                              report by scripts/gate_chapter.py.
======= ======== ============================================ ============================================ ==========================================

Release 1.2 adds spare cells to the base and a metal-only revision 2 of the
flight part. Its plan (the Spare cells section of the specification and the
Revision 2 section of the interface chapter) was reviewed the same way,
against the requirements and the plan alone, while the base with its spares
was being rebuilt and before revision 2 was built. SP1 to SP9 concern the spares and RV1 to RV8
the revision 2 interface.

======= ======== ============================================ ============================================ ==========================================
Finding Severity Failing case                                 Fix                                          Covered by
======= ======== ============================================ ============================================ ==========================================
SP1     high     A used spare flop on the nearest clock leaf  The ECO takes a leaf of the subtree that     Equivalence of revision 2 against the
                 can sit under a gate whose enable is not its clocks the register bank the flop joins      patched RTL, sign-off fanout, clock pin
                 own, on a leaf already at the fanout limit   (same gate, same enable), the nearest with   slew and port register skew, run
                 of 8, on an SRAM branch, or away from its    fewer than eight sinks. res_data[55] joins   flight_rev2
                 port group, as the new res_data[55] register the res_data leaves.
                 would.
SP2     medium   Free spare flops have a tied clock, so       Timing lists their 168 clock pins as         make timing and the early sign-off in CI,
                 timing could list their pins as              unclocked, not as unconstrained endpoints,   run eighth_route
                 unconstrained and stop the flow's checks.    and the placement reports pass.
SP3     medium   The plan put every flip-flop on a chain, so  Every functional flip-flop and every used    Floorplan check (spares), scan shift
                 free spares break the chain check, and a     spare is on a chain. A used spare joins the  through every chain on revision 2, run
                 used one could join a chain of the other     chain of the nearest flip-flop on its own    flight_rev2
                 domain.                                      leaf, ahead of it, so no chain ends
                                                              differently.
SP4     medium   The 40 um channels between SRAM ends are     The standard-cell area is defined as the     Spare stage reach report (142.9 um), run
                 about 190 um long and take no cluster, so    rows outside the blockages, which those      eighth_route
                 points in them lie beyond 150 um, and the    channels carry. The grid starts 100 um from
                 grid origin was not given.                   the core's corner.
SP5     medium   A metal-only change can add no antenna       None in this release. The ECO reports        Sign-off antenna check, run flight_rev2
                 diode, and the clusters hold none.           antenna violations on the touched nets and
                                                              the sign-off antenna check judges them.
SP6     medium   The plan gave no flow or check for a metal-  make flight-b with its own sign-off          Sign-off frozen check and goals, run
                 only change.                                 configuration, frozen base layers and goals  flight_rev2
                                                              of no cell added, removed, moved or resized
                                                              (Integration chapter).
SP7     medium   A change that carries a flag from the tile   Clusters lie about 200 um apart, so several  Spares used and connection lengths, run
                 loader to the result port needs flops and    are within reach of each unit. Revision 2    flight_rev2
                 MUX2 cells at several units, more than one   took 5 flops and 30 gates from clusters near
                 cluster holds.                               each unit.
SP8     low      Utilization, not the hold buffer share,      The flight ECO adds 3,807 um2, 0.15 points.  Cell areas of runs ninth_route and
                 bounds what the flight ECO may add: 51.8%    No limit is added.                           fourth_flight
                 with spares leaves 1.2 points below 53%.
SP9     low      The plan's reason for leaving spare flops    The text gives the tree builder as the only  Specification, Spare cells
                 without dont_touch did not apply to a tied   reason and says that the flops' internal
                 clock, and its clock cost left out the       power comes on top of the 0.09 mW.
                 flops' internal power.
RV1     medium   One missing or extra beat shifts every later The interface says that the beat count       Interface chapter; test=frame
                 tile of the region, and the text did not say restarts only at core reset and in memory
                 that the count ignores map_last.             test.
RV2     medium   Revision 2 also changes region records,      Stated in the Revision 2 section.            test=frame
                 whose list drops a misframed tile, not only
                 the tile record and ID.
RV3     medium   Frame was defined through ERROR.map_frame,   Frame is defined per beat as the OR of       test=frame
                 which can be lost in a control reset or      map_last XOR beat 127 over the tile.
                 already set.
RV4     low      map_last on beats 60 and 127 could read as   Covered by the per-beat definition of RV3.   test=frame
                 framed.
RV5     medium   The outcome of an event arriving with a      The event sets the bit (the register's       Interface chapter; no run tests it
                 clearing write of ERROR was not given.       update ORs events in after the clear).
RV6     low      Memory test in mid-tile and records already  Memory test abandons the tile and its flag;  Interface chapter
                 queued were not covered for frame.           a queued record keeps its bit.
RV7     low      no_fit of empty and overflowed tiles had no  Stated as 0 for empty, overflowed and        Exact record compare in every bench run
                 stated value.                                misframed tiles.
RV8     low      When TILES counts a tile and when it clears  None: revision 2 does not change TILES,      None
                 is not stated.                               which counts accepted tiles of the current
                                                              region.
======= ======== ============================================ ============================================ ==========================================
