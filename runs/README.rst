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
