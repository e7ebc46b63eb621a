Runs
====

Every flow run that decided something has a record here. Timing is read at
the slow corner (``slow_1p08V_125C``) with placement parasitics and ideal
clocks. WNS and TNS are setup in functional mode, which was the worst of the
three modes in every run, and hold is the worst hold slack before any hold
repair. These runs end at placement, so global routing overflow and DRC were
not measured. Area is the standard cell area, without the 828,013 um2 of the
SRAMs.

=============================== ========= ======== ======== ======== ======== ======== ===========
Run                             Stage     WNS (ns) TNS (ns) Hold     Overflow DRC      Area (um2)
=============================== ========= ======== ======== ======== ======== ======== ===========
first_synthesis                 synthesis not run  not run  not run  not run  not run  910,319
placement_buffer_chains, before place     -2.368   -547.8   -0.569   not run  not run  1,106,238
placement_buffer_chains, after  place     +0.053   0.0      not run  not run  not run  1,130,600
notch_legalization              detail    +0.102   0.0      -0.567   not run  not run  902,337
checks_on_bad_inputs            check     not run  not run  not run  not run  not run  not run
clock_tree                      cts       +0.117   0.0      +0.060   not run  not run  950,595
first_route                     route     not run  not run  not run  0        0        not run
second_route                    final     -2.370   -323.4   +0.005   0        0        967,311
first_signoff                   signoff   -2.276   -138.0   +0.042   0        2        967,310
wire_estimate                   check     not run  not run  not run  not run  not run  not run
third_route, place              place     +0.080   0.0      not run  not run  not run  956,811
third_route, route              route     -0.531   -5.118   -0.066   0        0        1,015,264
route_repair                    eco       -0.148   -1.351   -0.044   0        0        1,023,261
close_route                     close     +0.074   0.0      +0.037   0        0        1,024,735
second_signoff                  signoff   +0.296   0.0      +0.054   0        0        1,024,700
clock_latency                   check     not run  not run  not run  not run  not run  not run
fourth_route, place             place     +0.068   0.0      not run  not run  not run  957,863
fourth_route, cts               cts       +0.102   0.0      +0.059   not run  not run  1,009,405
fourth_route, route             route     -0.286   -2.080   -0.027   0        0        1,012,638
incremental_repair, eco         eco       +0.044   0.0      +0.041   0        0        1,019,166
incremental_repair, close       close     +0.031   0.0      +0.098   0        0        1,019,513
third_signoff                   signoff   +0.309   0.0      +0.110   0        0        1,019,513
fifth_route, cts                cts       +0.105   0.0      +0.060   not run  not run  1,009,407
fifth_route, route              route     -0.596   -1.854   -0.051   0        0        1,012,575
fifth_route, eco                eco       +0.047   0.0      +0.032   0        0        1,020,359
fourth_signoff                  signoff   +0.324   0.0      +0.042   0        0        1,020,359
handoff                         views     not run  not run  not run  not run  not run  not run
flight_eco                      flight    +0.022   0.0      +0.048   0        0        1,022,226
flight_signoff                  signoff   +0.307   0.0      +0.055   0        0        1,025,900
sixth_route, cts                cts       +0.105   0.0      +0.060   not run  not run  1,009,407
sixth_route, route              route     -0.596   -1.854   -0.051   0        0        1,012,575
sixth_route, eco                eco       +0.045   0.0      +0.032   0        0        1,020,513
fifth_signoff                   signoff   +0.357   0.0      +0.042   0        0        1,020,513
second_flight, eco              flight    +0.058   0.0      +0.068   0        0        1,020,459
second_flight, signoff          signoff   +0.352   0.0      +0.077   0        0        1,023,768
release_1_0, base               signoff   +0.357   0.0      +0.042   0        0        1,020,513
release_1_0, flight             signoff   +0.352   0.0      +0.077   0        0        1,023,768
power_breakdown_1_0             check     not run  not run  not run  not run  not run  not run
seventh_route, place            place     +0.109   0.0      not run  not run  not run  926,381
seventh_route, cts              cts       +0.058   0.0      +0.048   not run  not run  991,067
seventh_route, route            route     -0.288   -2.721   -0.080   0        0        994,137
seventh_route, eco              eco       +0.012   0.0      +0.049   0        0        1,007,801
seventh_route, close            close     +0.008   0.0      +0.091   0        0        1,008,407
sixth_signoff                   signoff   +0.229   0.0      +0.105   0        0        1,008,407
third_flight, eco               flight    +0.084   0.0      +0.089   0        0        1,009,186
third_flight, signoff           signoff   +0.300   0.0      +0.108   0        0        1,012,359
power_breakdown_1_1             check     not run  not run  not run  not run  not run  not run
release_1_1, base               signoff   +0.229   0.0      +0.105   0        0        1,008,407
release_1_1, flight             signoff   +0.300   0.0      +0.108   0        0        1,012,359
flight_hold_window              check     not run  not run  not run  not run  not run  not run
transpose_clock                 check     not run  not run  not run  not run  not run  not run
clock_balance                   cts       +0.036   0.0      +0.060   not run  not run  not read
eighth_route, route             route     -0.478   -3.307   -0.153   0        not read not read
eighth_route, close             close     -0.033   -0.033   +0.074   0        not read not read
eighth_route, signoff           signoff   +0.148   0.0      +0.106   0        0        1,028,800
ninth_route, route              route     -0.243   -1.142   -0.039   0        not read not read
ninth_route, close              close     +0.005   0.0      +0.058   0        not read not read
ninth_route, signoff            signoff   +0.293   0.0      +0.075   0        0        1,019,279
fourth_flight                   signoff   +0.277   0.0      +0.099   0        0        1,023,086
flight_rev2                     signoff   +0.271   0.0      +0.099   0        0        1,023,086
release_1_2, base               signoff   +0.293   0.0      +0.075   0        0        1,019,279
release_1_2, flight             signoff   +0.277   0.0      +0.099   0        0        1,023,086
release_1_2, flight revision 2  signoff   +0.270   0.0      +0.099   0        0        1,023,086
crossing_times                  check     not run  not run  not run  not run  not run  not run
control_repair, cts             cts       +0.069   0.0      +0.057   not run  not run  not read
control_repair, route           route     -0.157   -0.890   -0.036   0        not read not read
control_repair, close           close     +0.079   0.0      +0.096   0        not read not read
control_repair, base            signoff   +0.289   0.0      +0.107   0        0        1,019,178
control_repair, flight          signoff   +0.271   0.0      +0.097   0        0        1,023,561
control_repair, revision 2      signoff   +0.281   0.0      +0.097   0        0        1,023,561
core_reset_config, cts          cts       +0.020   0.0      +0.058   not run  not run  not read
core_reset_config, route        route     -1.217   -7.591   +0.003   0        not read not read
core_reset_config, close        close     +0.087   0.0      +0.072   0        not read not read
core_reset_config, base         signoff   +0.337   0.0      +0.089   0        0        1,017,820
core_reset_config, flight       signoff   +0.317   0.0      +0.105   0        0        1,023,485
core_reset_config, revision 2   signoff   +0.317   0.0      +0.105   0        0        1,023,485
sram_diodes, cts                cts       +0.020   0.0      +0.058   not run  not run  not read
sram_diodes, route              route     -1.200   -6.855   -0.221   0        not read not read
sram_diodes, close              close     +0.037   0.0      +0.050   0        not read not read
sram_diodes, base               signoff   +0.339   0.0      +0.067   0        0        1,028,850
sram_diodes, flight             signoff   +0.358   0.0      +0.111   0        0        1,034,740
sram_diodes, revision 2         signoff   +0.358   0.0      +0.111   0        0        1,034,740
=============================== ========= ======== ======== ======== ======== ======== ===========

The placement_buffer_chains runs used the first complete RTL (65,212
cells). notch_legalization failed on the third revision (44,854 cells), and
its figures after the fix come from the latest one (44,697 cells) at the
chosen ``FFT_WIDTH`` of 16.

From clock_tree on, clocks are propagated, hold is read at the fast corner
(``fast_1p32V_m40C``) after hold repair, and DRC is the router's count. The
clock_tree figures rest on placement parasitics, and second_route's on
parasitics extracted with the kit's rules.

first_signoff's figures are sign-off's own, with parasitics extracted afresh,
and its DRC count is the markers of the kit's KLayout deck without the extra
rules.

From third_route on, the flow estimates wires at the extracted capacitance
(run wire_estimate), and every run comes from ``make`` on a committed
script. The eco and close rows are the two repair rounds on extracted
parasitics, each followed by a new route, and their figures are the flow's
own extraction after that route. second_signoff's DRC count is the kit's
deck without the extra rules.

From fourth_route on, the outline is 3024 x 1512 um. The eco and close rows
of incremental_repair are the flow's own extraction after each incremental
route, and third_signoff's DRC count is the kit's deck without the extra
rules.

fifth_route starts from fourth_route's legalized database and ends after
one repair round, whose row is the flow's own extraction. fourth_signoff's
DRC count is the kit's deck without the extra rules.

flight_eco's row is the flow's own extraction of the flight database with
the flight constraints (hold uncertainty 60 ps).

sixth_route is the base built by ``make`` from an empty build folder; its
stages up to the route have fifth_route's inputs and figures, and its eco
row is the flow's own extraction, with the cell area that sign-off read.
second_flight's eco row is the flow's own extraction of the flight
database with the flight constraints, and its area is the ECO's own count
(without antenna cells); its signoff row is sign-off's, with sign-off's
area.

release_1_0 is the release run of both configurations on the databases of
sixth_route and second_flight; its figures are sign-off's.

seventh_route is the release 1.1 base, built by ``make`` from an empty
build folder with the clock gating, buf_4 leaves and the close stage. Its
place row is the placement's worst slack before the clock tree, its other
rows are the flow's own extraction, and its close row carries the cell
area that sign-off read. sixth_signoff is the base sign-off of release 1.1
and third_flight the flight ECO on it, with rows as second_flight's.
power_breakdown_1_0 and power_breakdown_1_1 read sign-off's power output
and change nothing.

release_1_1 is the release run of both configurations from an empty build
folder on a clean clone (commit 326f070, the flow of commit 1d219c9); its
figures are sign-off's and equal those of sixth_signoff and third_flight.
flight_hold_window reads hold at the fast corner on release_1_1's base with
the flight constraints, and transpose_clock splits the clock power of
release_1_1's base by cell; both change nothing.

eighth_route rebuilt the base with spare cells on the release 1.1 clock
tree and failed clock pin slew at sign-off. clock_balance traced the tree
builder's delay buffers and the base's hold buffers on release 1.1 copies
and gives its figures at the clock tree stage. ninth_route is the release
1.2 base with the tree fix, fourth_flight its flight ECO and flight_rev2
the metal-only revision 2 on that flight database. Their rows are
sign-off's figures with ``--record``.

release_1_2 is the release run of all three configurations from an empty
build folder on a clean clone of commit 614fc80 (a first run at commit
1e6d593 failed the clock-tree own check on the free spares); its rows are
sign-off's figures. handoff holds the hand-off views of each release.

crossing_times measures the configuration crossing of the repaired control
registers in simulation. control_repair lays all three configurations out
again from synthesis after the repair of the control-domain reset, the
configuration crossing and the timing of ``bist_en``; its cts, route and
close rows are the stages' fresh-session readings in functional mode, and
its sign-off rows sign-off's figures with ``--record``.

core_reset_config lays all three configurations out again from synthesis
after the repair of a configuration written during a core reset, with the
same kinds of rows as control_repair.

sram_diodes lays all three configurations out again from synthesis with a
diode beside every SRAM input and every gate that an SRAM output drives,
with the same kinds of rows, and judges each GDS with the project's
antenna check.
