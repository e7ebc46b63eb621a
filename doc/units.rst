Units
=====

This chapter gives the ports between the units of fncc and what each unit
does with them. ``W`` is the FFT word length (``FFT_WIDTH``, 13 to 16). All
units run on ``clk_core`` and its reset except ``control_regs`` and the
control side of its crossings. The arithmetic of every datapath unit is
defined bit for bit in the arithmetic chapter and in the reference model.

Point streams
-------------

Every stream between the engines, the stores and the loaders carries one
complex point a cycle with these signals:

=========== ===== =====================================================
Signal      Width Meaning
=========== ===== =====================================================
valid       1     a point is present in this cycle
first       1     first point of a pass
last        1     last point of a pass
re, im      W     the point, two's complement
=========== ===== =====================================================

The points of one pass are grouped in 32-point transforms. A stream that
leaves an engine also carries ``bin`` (5 bits), the natural index of the
point in its transform, since the engine's output is in bit-reversed order.
Every point is present for exactly one cycle. A consumer never stalls a
stream, so every unit that takes a stream must accept one point in every
cycle.

FFT engine
----------

``sdf_fft32`` is a 32-point radix-2^3 single-delay-feedback pipeline,
instantiated as ``u_row_fft`` and ``u_col_fft``. It holds its own clock gate
(``clock_gate``), whose enable it drives from its inputs.

============= ===== === ===================================================
Port          Width Dir Meaning
============= ===== === ===================================================
clk           1     in  clk_core, free running
rst_n         1     in  core reset
test_mode     1     in  forces the clock gate open
in_valid      1     in  input point
in_first      1     in  first point of a pass
in_last       1     in  last point of a pass
in_inverse    1     in  inverse transform, held over the pass
in_halve      1     in  halve at every butterfly stage, held over the pass
in_shift      4     in  input normalization, held over the pass
in_re, in_im  W     in  input point
out_valid     1     out output point, high for exactly one cycle a point
out_first     1     out first output point of a pass
out_last      1     out last output point of a pass
out_bin       5     out natural index of the output point
out_re,out_im W     out output point
out_overflow  1     out a butterfly stage of this point wrapped
busy          1     out a point of a pass is still inside
============= ===== ===================================================

Within a pass the points arrive in order, 32 to a transform, but gaps are
allowed between any two points (the map port can pause). The engine
advances only on a cycle with ``in_valid`` while a pass is entering, so a
gap does not break the pairing of its delay lines. After ``in_last`` it
advances on every cycle until the pass has left, or until the next pass's
first point arrives. Its clock gate is open exactly when it advances, so an
idle engine draws no clock power. The output points of a pass leave in
bit-reversed order, one transform after another, a fixed number of
advances after they entered.

Transpose buffer
----------------

``transpose_buffer`` holds buffers A (``u_tr0``, ``u_tr1``) and B
(``u_tr2``, ``u_tr3``), each 32 x 32 complex points of 32 bits (real part in
bits 15:0 and imaginary part in bits 31:16, each sign-extended from W bits).
A point with transform number ``r`` and index ``k`` is held at address
``32*r + k``, rows 0 to 15 in the first macro of the buffer and 16 to 31 in
the second.

The write side takes the row engine's output stream, numbers its transforms
from 0 at ``first``, and writes into the buffer named by the sequencer at
the start of the pass. It also forms the largest magnitude of the pass and
gives the column engine's input shift for the next read of that buffer.

The read side is started by the sequencer with a buffer and a length, 32 or
16 transforms. Transform ``j`` reads points ``i = 0`` to 31 from address
``32*i + j``, so the column engine sees the transposed array in natural
order. A read register sits at each macro's output. The read stream goes to
the column engine with the buffer's input shift.

Spectrum multiplier
-------------------

``spectrum_multiplier`` holds the map spectrum store (``u_ms0`` for even
column ``kx``, ``u_ms1`` for odd) and the template spectra store (``u_ts0``
for even ``kx``, ``u_ts1`` for odd, ``conj(T)`` in bits 31:0 and
``conj(M)`` in bits 63:32 of each word). The point of column ``kx`` and row
``ky`` is at address ``32*(kx >> 1) + ky`` in both stores. It has three
modes, each started by the sequencer:

- store: the column engine's output (forward column pass of a tile or of a
  template) is written by ``kx`` and ``bin``. In the mask pass of a tile the
  column before is read back at the same time in natural order of ``ky``,
  multiplied by ``conj(M)`` and sent to the row engine.
- template product: the whole store is read in order of ``kx`` then
  ``ky``, multiplied by ``conj(T)`` and sent to the row engine.
- split: the template splitter reads and writes the stores through its own
  port while the multiplier is idle.

The complex product uses three real multipliers. The unit forms the product
stream's block exponent and the row engine's input shift.

Template splitter
-----------------

``template_splitter`` reads ``Z(k)`` and ``Z(-k)`` from the map spectrum
store and writes ``conj(T(k))`` and ``conj(M(k))`` into the template
spectra store, 1,024 bins, through the multiplier's split port. It reports
done and the exponents of ``T`` and ``M``.

Normalizer
----------

``normalizer`` takes the column engine's output in the two inverse passes
of a tile. Only points with ``bin`` below 16 are new offsets. In the mask
pass it forms the energy of each new offset from its local sums (real part
``S1``, imaginary part ``S2``) and writes it into ``u_en`` at address
``16*dy + dx``. In the template pass it reads that word, adds ``c`` (the
real part) and writes it back, since new offsets arrive only on alternate
cycles, and sends ``(dy, dx, c, E)`` to the peak picker. It gives the tile's
exponents ``ec`` and ``eE`` and has a read port for the picker's neighbour
reads, which the sequencer grants only between passes.

Peak picker
-----------

``peak_picker`` takes the stream of ``(dy, dx, c, E)`` of a tile, keeps the
best scored offset (a two-stage compare, updated at most every other
cycle), reads the four neighbours of the best back from the energy store,
fits the fractions with a serial divider, and hands a tile result to the
result port. It keeps the four best peaks of the region and hands them over
after the region's last tile.

Result port
-----------

``result_port`` holds a queue of tile results, formats the tile and region
records of the interface chapter and drives ``res_``. It tells the
sequencer how many tile results it can still take.

Pass sequencer
--------------

``pass_sequencer`` starts every pass as soon as its input is complete and
its output buffer is free, chooses the transpose buffer of each pass, drives
the row engine's input mux (tile loader, template loader or multiplier), and
admits tiles and templates as the interface chapter states. It keeps the
template-valid and region-active flags, counts the tiles of the region, and
holds the region's working copy of the configuration.

Stream stages
-------------

The four streams that turn the inside corner of the floorplan (row engine to
transpose buffer, transpose buffer to column engine, column engine to the
spectrum band, multiplier to row engine) get one register stage at each end,
in ``fncc``. Each stage delays valid, first, last, bin and data alike.
