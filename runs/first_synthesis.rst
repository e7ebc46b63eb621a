First synthesis
===============

The first synthesis of the complete RTL ran at ``FFT_WIDTH`` 16 with
``make synth``, with ABC mapping for delay against the 8.333 ns core period
and without buffering, so that the count below holds no ABC buffers.

.. code-block:: text

   FFT_WIDTH 16: 65212 cells, 910319 um2 without buffers and ties
        7875 - sg13g2_dfrbpq_1
           2 - sg13g2_slgcp_1

This is about twice the 32,000 cells planned and the 35,700 estimated for
the units, so no width from 13 to 16 can come near 32,000 with that RTL.
Flip-flops alone took 386,000 um2 of the 910,000 um2. By instance name they
fell mostly in the two FFT engines (1,817 and 1,812), the peak picker (1,191)
and the spectrum multiplier (534). The count was handed back to the RTL
owners before ``FFT_WIDTH`` was set.

The RTL was reworked while the flow was brought up, and the later
syntheses at ``FFT_WIDTH`` 16 gave these counts.

=================== ======= =========== ===========
Synthesis           Cells   Area (um2)  Flip-flops
=================== ======= =========== ===========
first, complete RTL 65,212  910,319     7,875
second revision     45,926  714,919     not counted
third revision      44,854  701,444     7,170
chosen width (16)   44,697  701,156     7,170
=================== ======= =========== ===========

``FFT_WIDTH`` stays at 16 after the word-length analysis (word_length), so
the count at the chosen width is that of the latest revision, 44,697 cells
and 701,156 um2, from the same synthesis that the placement runs used.

Outline derivation
------------------

The floorplan script sizes the L from the synthesized netlist. Flip-flops
are counted at the area of their scan twins (``sg13g2_sdfrbpq_1`` is
63.50 um2 against 48.99 um2), and the result is multiplied by 1.10 for the
tie cells and repair buffers that placement adds. That factor was measured
on the placement run of the first revision, where the placed cells came to
1.10 times the estimate. The nine SRAMs take 828,013 um2 (six of
416.64 x 191.34 um, two of 784.48 x 191.34 um and one of 416.64 x 118.78
um). The L is three quarters of a 2:1 rectangle, so its height is
``H = sqrt((1.10 * cells + macros) / (0.52 * 1.5))``, rounded up to two
rows (7.56 um), and its width is ``2H``.

=================== ============ ============= ======================
Revision            Cells (um2)  Outline (um)  Spectrum band (um)
=================== ============ ============= ======================
first               1,024,708    3144.96 x     404
                                 1572.48
second and third    805,606 to   2978.64 x     362
                    819,307      1489.32
=================== ============ ============= ======================

The band between the spectrum SRAMs is the quarter height less two macro
heights, so it comes to the planned 300 um only once the cells shrink to
the planned size.

Not checked
-----------

The counts rest on the slow-corner Liberty only. The counts at other widths
are in word_length.
