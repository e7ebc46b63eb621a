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
=============================== ========= ======== ======== ======== ======== ======== ===========

The placement_buffer_chains runs used the first complete RTL (65,212
cells). notch_legalization failed on the third revision (44,854 cells), and
its figures after the fix come from the latest one (44,697 cells) at the
chosen ``FFT_WIDTH`` of 16.
