Word length
===========

``FFT_WIDTH`` was set after the first complete syntheses. The same RTL was
synthesized at three widths with ``make synth FFT_WIDTH=N`` (the flow's
Yosys script, ABC mapping for delay, counts without buffers and ties).

===== ====== ===========
Width Cells  Area (um2)
===== ====== ===========
13    36,456 591,651
15    41,669 662,170
16    44,697 701,156
===== ====== ===========

Width 13 comes nearest the planned 32,000 cells, but the word-length
analysis of the Arithmetic chapter (``python3 model/wordlength.py``) shows
that only width 16 ranks the true offset first on every flat, dark and
half-shadowed tile. At 13 bits only 6 of 20 half-shadowed tiles and 14 of
20 dark tiles rank correctly, and at 15 bits 13 of 20 half-shadowed tiles.
``FFT_WIDTH`` therefore stays at 16, and the block is about 12,700 cells
above the planned 32,000. The limit of the specification (64,000 cells, with
1.5 times that allowed for the synthesized netlist) is met.

Width 14 was not synthesized. The counts rest on the slow-corner
Liberty, and the analysis ranks offsets by their exact scores in float64,
not by the picker's 16-bit score key, which can differ only between scores
within 0.7% of each other.
